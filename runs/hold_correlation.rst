Correlation of the layout's own timing with sign-off's
======================================================

Release 1.1 left two hold misses on the 1 GHz grade: the top's first
sign-off pass missed by 1.1 ps, on a path that the layout's own timing had
met after its ECO stage, and flat timing missed by 2.6 ps on shader
responses into the partitions while each level alone met. This record
measures how the layout's own timing reads against sign-off's, end by end,
finds what each gap is made of, and gives the fix and the residual that the
margins now cover.

How it was measured
-------------------

``scripts/hold_correlation.py`` takes one level's routed database (the
flow's last stage, ``8_eco``) and times it with
``scripts/endpoint_slacks.tcl`` in sessions of the layout tool, each writing
the worst slack of every timing end:

``flow``
    every mode and corner in one session and the flow's SPEF read once for
    all, as the layout's stages time a routed database
``scenes``
    the same, the SPEF read for each scene by ``read_spef -corner``
``fast``, ``slow``
    one corner a session (every mode), the flow's SPEF
``fast_so``, ``slow_so``
    one corner a session, sign-off's own extraction of that corner

and compares each end with the slack that sign-off wrote for it in its
``timing/MODE/CORNER/sta.tsv``. The difference is the layout's slack minus
sign-off's: above zero the layout's timing is kinder. Hold is compared at
the fast corner, setup at the slow one. Every end matched (none unmatched in
any session). The SPEF files are compared net by net: each net's total
capacitance and summed resistance, flow minus sign-off, in percent.

The layouts are release 1.1's (run ``release_1_1``, commit 2c5daaa), timed
from its checkout, with its sign-off runs. The 1 GHz top's database is the
one after the second ECO on sign-off's parasitics.

Before the fix
--------------

Hold at the fast corner, ``func``, difference in ps (median, 95th
percentile, largest), with sign-off's worst end:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off worst
     - Layout worst
     - ``flow``
     - ``fast``
     - ``fast_so``
   * - tss_partition
     - +4.59
     - +5.57
     - +0.51 / +2.91 / +5.88
     - +0.50 / +2.91 / +5.88
     - 0.00 / +0.07 / +0.21
   * - tss_partition_1ghz
     - +1.42
     - +1.53
     - +0.53 / +2.84 / +8.09
     - +0.54 / +2.84 / +8.09
     - 0.00 / +0.11 / +0.40
   * - riesa_tss
     - +0.34
     - +3.20
     - +0.49 / +4.89 / +12.90
     - +0.24 / +4.41 / +12.90
     - 0.00 / +2.78 / +2.87
   * - riesa_tss_1ghz
     - +2.61
     - -0.67
     - +0.23 / +8.23 / +20.93
     - +0.23 / +8.22 / +20.93
     - -0.01 / +0.07 / +0.28

``flow`` and ``scenes`` gave the same figure at every end of every level:
the layout tool annotates every scene from one ``read_spef``. One corner a
session (``fast``) moved the medians by at most 0.25 ps. With sign-off's
extraction in place of the flow's (``fast_so``) the medians fall to zero
and the partitions' largest kindness to 0.4 ps: the gap is the extraction.
At the 800 MHz top 2.9 ps of kindness remains on the port paths (572 ends
into partition pins and 163 others from input ports above 1 ps), which is
the port budgets' reference, below.

Setup at the slow corner, ``func``, the same way:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off worst
     - Layout worst
     - ``flow``
     - ``slow_so``
   * - tss_partition
     - +50.24
     - +48.05
     - -1.76 / +0.28 / +1.75
     - -0.01 / +0.11 / +3.74
   * - tss_partition_1ghz
     - +13.41
     - +11.11
     - -1.75 / +0.04 / +4.41
     - -0.02 / +0.22 / +2.04
   * - riesa_tss
     - +32.53
     - +30.41
     - -2.59 / +10.31 / +22.22
     - -0.02 / +7.38 / +7.59
   * - riesa_tss_1ghz
     - +22.31
     - +23.46
     - -3.11 / +3.53 / +23.78
     - -0.03 / +2.50 / +3.31

By class of end, hold at the fast corner in ``func``, ``flow`` session
(median / 95th percentile / largest):

.. list-table::
   :header-rows: 1

   * - Class
     - riesa_tss
     - riesa_tss_1ghz
     - tss_partition_1ghz
   * - from an input port
     - +5.13 / +8.10 / +9.35
     - -3.73 / +6.93 / +8.69
     - +0.32 / +1.57 / +2.82
   * - into a partition pin
     - +2.21 / +2.73 / +6.81
     - -3.33 / +0.67 / +1.71
     -
   * - from a partition pin
     - -26.23 / -22.02 / +7.43
     - -19.05 / -15.43 / +4.51
     -
   * - register to register
     - +0.62 / +4.78 / +12.90
     - +0.66 / +8.65 / +20.93
     - +0.55 / +2.85 / +8.09
   * - clock gate enable
     - -0.34 / +4.25 / +5.64
     - +1.52 / +5.19 / +5.88
     - +1.66 / +3.11 / +4.00
   * - SRAM pin
     - +1.81 / +5.12 / +5.12
     - +1.78 / +4.41 / +4.41
     - +2.19 / +4.81 / +4.81
   * - to an output port
     - -15.76 / -6.98 / -3.04
     - -7.14 / +2.44 / +8.72
     - -12.74 / -11.73 / -11.13

The paths from a partition pin read 19 to 26 ps harsher at hold (and 15 to
46 ps at setup) in the layout's timing even with sign-off's extraction
(``fast_so``: down to -26 ps): the two timers read the partition view's
clock-to-output arcs apart. This was not traced further; it only costs the
top hold buffers and setup room, and is listed as open.

Parasitics, flow's SPEF against sign-off's extraction, flow minus sign-off
in percent (median, 5th and 95th percentiles):

.. list-table::
   :header-rows: 1

   * - Net class
     - Capacitance, partition
     - Resistance, partition
     - Capacitance, top
     - Resistance, top
   * - clock nets
     - +11.9 (+3.2, +28.8)
     - -2.2 (-2.7, -1.6)
     - +9.6 (-10.2, +29.7)
     - -1.9 (-2.9, -0.6)
   * - port nets
     - +8.6 (-2.3, +21.0)
     - -1.4 (-2.1, -0.6)
     - +9.5 (-2.0, +19.0)
     - -1.3 (-2.1, -0.4)
   * - nets inside the level
     - +14.8 (+4.5, +45.7)
     - -2.0 (-2.8, -0.8)
     - +11.6 (+0.7, +49.9)
     - -1.5 (-2.9, -0.6)
   * - strip wiring (partition pins, clamps, relays)
     -
     -
     - +21.5 (+6.0, +61.3)
     - -2.0 (-2.9, -0.9)

(800 MHz layouts; the 1 GHz ones agree within 2 points.) The layout tool's
own extraction gives every class more capacitance and less resistance
than sign-off's, which extracts with the open timing tool's extractor, the
kit's one set of rules for every corner and a resistance on each cut layer
(17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8,
the platform's values, which the technology LEF leaves out). Hold read
kinder by up to 8 ps in the partitions and 21 ps at the top; that the data
nets' larger share of the extra capacitance delays the data more than the
strongly driven clock nets delay the capturing clock is the likely reading,
not traced path by path. Sign-off's three corner files are the same file
(ASAP7 has one rule set).

What the 2.6 ps of flat timing was made of
------------------------------------------

Worst shader response, ``shader1_rsp_data[9]`` into ``u_partition1``'s
``u_staging.response_data[9]``, ``func``, fast corner, release 1.1's 1 GHz
layouts, in ps:

.. list-table::
   :header-rows: 1

   * - Item
     - Top through the view (sign-off)
     - Flat (1.1 check)
     - Flat (top's reference)
   * - Port budget's reference register
     - ``u_core_registers...count[26]``, 293.2
     - ``u_partition0/u_window.allocated[65]``, 287.5
     - ``u_quad_input.input_qx[2]``, 292.7
   * - Port to pin: port net, input buffer, pin net
     - 14.7 (arrival 307.9)
     - 14.2 + 0.5
     - 14.2 + 0.5
   * - Pin to register: buffer, wire
     - in the view's arc
     - 36.3
     - 36.3
   * - Capture clock: top tree to the pin, then inside
     - 194.3 to the pin
     - 333.2 at the register (138.9 inside)
     - 333.2
   * - Uncertainty, library hold
     - 8.0, and the view's arc 101.8
     - 8.0, -0.7
     - 8.0, -0.7
   * - Common-path pessimism removal
     - 0.0
     - 0.0
     - 0.0
   * - Slack
     - +3.8
     - -2.4
     - about +2.8 (check's worst end +3.0)

The view's hold arc (101.8 ps) stands for the partition's clock latency to
the register (138.9 ps flat), its hold time (-0.7 ps) less the data delay
from pin to register (36.3 ps flat): 102.4 ps flat. The view is kinder by
0.6 ps; it was timed on the flow's own extraction and with the pins' own
slews (no input drivers, the clock port undriven), and the two were not
separated. The
derates (5% early and late on cells and nets) are the same on both sides;
the view carries the partition's share, and no pessimism removal applies to
a path from a port.

So the 6.2 ps between flat (-2.4) and the top (+3.8) is 5.7 ps of the port
budget's reference and 0.5 ps of view against flat. On the flat netlist the
top's ``at_mean_arrival`` took the mean over the partitions' registers too,
and picked a partition register 5.7 ps earlier than the top's own pick; the
budget is the specification's as sign-off reads it at the top, where the
partitions are blocks. The 1.1 record's reading ("flat reads hold inside a
partition about 4 ps worse than its view") was wrong: the view and flat
agree within 0.6 ps inside.

The commit ready branch, ``commit1_ready`` into ``u_partition1``'s
``u_staging.u_commit.retire_valid``: flat (1.1 check) -1.3 ps with the
reference at 287.5 ps; flat with the top's reference +3.9 ps (reference at
292.7 ps, the 5.2 ps difference); the top through the view +2.6 ps at the
pin (its arc is the pin's worst branch, 1.3 ps harsher than this one).

The top's first-pass miss (``axi_araddr[10]`` into
``u_regs.read_address[10]``, -1.1 ps) is the extraction: the class "from an
input port" read up to 8.7 ps kinder in the layout's timing, and its ECO
had stopped at +1.9 ps by its own reading.

The fix
-------

- The routed levels are extracted as sign-off extracts them
  (``flow/common/extract.tcl``, called by ``extract_wires`` in
  ``flow/common/report.tcl``): the layout session writes its database as
  DEF, the open timing tool reads it with the kit's LEFs, sets each cut
  layer's resistance from the platform's wire settings and extracts with
  the kit's rules. On release 1.1's 1 GHz partition the SPEF equals
  sign-off's byte for byte but for its header. The detailed route's report,
  the ECO stage, the final SPEF, the partition's timing views (each corner
  in a session of its own) and the hand-off read it. The layout tool's own
  extraction is no longer used (tools/README.rst).
- Flat timing counts the top's port budgets from the register that the top
  alone counts them from at that corner (doc/checks.rst).
- No input hold margin was added on the shader responses: the flat miss was
  the reference, and view and flat agree within 0.6 ps, which the
  partition's 2 ps input margin covers. The grade's commit ready and
  request ready margins (50 and 40 ps) are the commit ready window's
  (runs/grade_commit_ready.rst), not a correlation margin, and stay.

After the fix
-------------

On copies of release 1.1's routed databases (``6_route``), the ECO stage,
the final views and the partition's timing views were run again with the
new extraction (commit 96ada4f, before the top's margin was raised), and
sign-off's slack group run on them (``--only slack``). The partitions
needed no ECO; the 1 GHz top's ECO mended 45 hold ends (30 nets), the
800 MHz top's 47 (114 nets).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off hold, first pass
     - Hold, ``flow`` against sign-off
     - Setup, ``flow`` against sign-off
   * - tss_partition
     - +4.59
     - 0.00 / +0.10 / +0.23
     - -0.01 / +0.11 / +3.74
   * - tss_partition_1ghz
     - +1.42
     - 0.00 / +0.11 / +0.50
     - -0.02 / +0.09 / +0.40
   * - riesa_tss
     - +2.75 (1.1: +0.34)
     - 0.00 / +2.78 / +2.87
     - -0.02 / +7.37 / +7.58
   * - riesa_tss_1ghz
     - +1.05 (1.1: -1.10)
     - -0.01 / +0.09 / +2.04
     - -0.03 / +2.51 / +3.33

Both tops pass hold at sign-off's first pass. The 1 GHz top's worst end is
the commit ready pin of ``u_partition1``, which takes no hold cell between
port and pin by design. Its largest kindness (+2.04 ps) is on ends with
71 ps of slack; within 5 ps of zero no end reads more than 0.28 ps kinder.

What remains, and the margins
-----------------------------

- Timer against timer on the same parasitics: up to 0.5 ps kinder at the
  partitions and 0.3 ps at the tops.
- The port budgets' reference. The top's constraints count each budget
  from the register nearest the mean clock arrival; sign-off picks it in a
  session of one mode and corner, the layout in a session of every mode and
  corner, where one register serves all of them. The layout then read the
  port paths 2.9 ps kinder at hold (800 MHz top, ``func``) or 4.3 ps harsher
  (1 GHz top, ``func``), and up to 7.6 ps kinder at setup (800 MHz top).
- The top's hold margin is therefore 4 ps (was 3): 2.9 + 0.3 = 3.2 ps,
  rounded up (``flow/riesa_tss/settings.tcl``). The setup margin of 10 ps
  covers the 7.6 ps. The partitions keep 8 ps inside and 2 ps on inputs,
  against 0.5 ps of timer residual and 0.6 ps of view against flat.
- Release 1.2's layouts are rebuilt with the raised margin; their figures
  are in runs/release_1_2.rst, and their correlation below.

Release 1.2's layouts
---------------------

``scripts/hold_correlation.py`` ran again on the four routed levels of run
``release_1_2`` (commit 3f66165), against that run's sign-off, with the
sessions ``flow``, ``fast_so`` and ``slow_so``. The flow's SPEF and
sign-off's are now the same extraction, and every end matched. Layout minus
sign-off in ps (median / 95th percentile / largest), ``func``:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off hold, first pass
     - Hold, register to register
     - Hold, from input ports and into partition pins
     - Setup, register to register
     - Setup, from input ports and into partition pins
   * - tss_partition
     - +5.24
     - 0.00 / +0.07 / +0.18
     - +0.06 / +0.14 / +0.18
     - 0.00 / +0.14 / +0.29
     - +0.09 / +0.37 / +0.46
   * - tss_partition_1ghz
     - +1.42
     - 0.00 / +0.09 / +0.20
     - +0.30 / +0.41 / +0.50
     - -0.02 / +0.05 / +0.27
     - +0.14 / +0.30 / +0.40
   * - riesa_tss
     - +2.15
     - 0.00 / +0.09 / +0.22
     - -3.54 / +0.03 / +0.08
     - -0.01 / +0.12 / +0.32
     - +6.80 / +6.84 / +7.27
   * - riesa_tss_1ghz
     - +3.87
     - 0.00 / +0.11 / +1.23
     - -3.45 / +0.04 / +0.08
     - -0.02 / +0.06 / +0.30
     - +3.67 / +3.75 / +3.96

Inside a level the two timers now agree within 0.2 ps at hold (one
register-to-register end of the 1 GHz top reads 1.23 ps kinder) and 0.3 ps
at setup. The port paths carry the budgets' reference, which the layout's
session picks over every mode and corner: in ``func`` the tops read hold on
them 3.5 ps harsher than sign-off, in ``func_shd_off`` and ``shift`` of the
1 GHz top 2.6 and 2.9 ps kinder, and setup into the partitions up to 7.3 ps
kinder (800 MHz top). The 4 ps hold margin and the 10 ps setup margin cover
these. Paths from a partition's pins and to output ports read 18 to 47 ps
harsher in the layout's timing, as before.

The layout's own sessions also disagree with each other on the port paths.
At the 800 MHz top the ECO stage read the worst hold (the commit ready pin
of ``u_partition3``, which takes no hold cell) at +1.0 ps after its repair,
and the final report, a new session on the same database and SPEF, at
-1.4 ps; sign-off read +2.15 ps. At the 1 GHz top the ECO stage read
+5.5 ps and the final report +0.4 ps (``func``; +5.5 ps in
``func_shd_off``), against sign-off's +3.87 ps. Between the two sessions
the port budgets' reference register moved: in the first release run
(commit 7601a06, runs/release_1_2.rst) its fast-corner latency was
275.0 ps in the ECO's session and 272.0 ps in the final report's ``func``
mode (800 MHz top).

Setup at output ports: the 800 MHz top's worst setup end in the layout's
timing, ``commit3_valid`` from ``u_partition3``, read +20.6 ps there
(``flow`` session) and +67.4 ps in sign-off (first release run: +19.8
against +68.4). In the first release run the layout's required time
counted from the reference register at 443.1 ps with 22.0 ps of
pessimism removal, sign-off's from one at 514.6 ps with none;
443.1 + 22.0 is 0.904 of 514.6, about the ratio of the 5% early derate to
the 5% late one, so the layout appears to take the reference's early
latency where sign-off takes its late one. That was read off the two path
reports, not traced further; inputs agree within 0.3 ps.

Open
----

- The layout's timing reads paths from a partition's outputs 19 to 26 ps
  harsher at hold than sign-off on the same parasitics; the cause between
  the two timers' reading of the view's clock-to-output arcs is not found.
- The port budgets' reference is still picked over several corners and
  modes in the layout's sessions, and moves from one session to the next
  (3 to 5 ps on the tops' port paths); it is covered by margin, not
  removed. A flow whose modes each hold one corner, with each mode's
  constraints read as sign-off reads them, would remove it; that was not
  built.
- Output budgets at setup read about 47 ps harsher in the layout's timing
  than in sign-off (reference latency early against late, above); it costs
  setup room at the tops' outputs, not a miss.
