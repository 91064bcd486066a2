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

The 800 MHz top was rebuilt the same way from its clock tree stage, on
release 1.2's placement and partition, with the grade's settings as they
stand (run ``corr_800_top``), and sign-off's slack group ran on it
(``build/signoff/riesa_tss.corr``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuilt top
     - Release 1.2
   * - Hold cells (clock tree, global route, ECO)
     - 507 (16, 482, 9)
     - 620 (17, 593, 10)
   * - Of which input ports, between clocks, scan, SRAM pins
     - 454, 14, 30, 9
     - 577, 8, 26, 9
   * - Hold cells' area
     - 39.8 um2
     - 48.0 um2
   * - Setup, layout's final report and sign-off
     - +49.2, +48.48 ps
     - +18.4, +67.4 ps
   * - Hold, layout's final report and sign-off
     - +4.2, +4.15 ps
     - -1.4, +2.15 ps
   * - ``u_partition3/commit_ready`` hold, layout and sign-off
     - +5.47, +5.40 ps
     - -1.4, +2.15 ps

The grade's top has no hold cell from the partitions' pins to the output
ports in either layout, since its partitions lag the top's registers. Its
worst setup end is now ``commit3_valid`` at +49 ps in both timers, where
the layout had read it 47 ps harsher. Against sign-off, every port class
reads within 0.3 ps at hold in ``func`` and within 0.9 ps in ``shift``,
and at most 0.9 ps kinder at setup in ``func``. Flat timing's hold stays met in both
grades (``make check-flat-timing``: +4.2 ps at 800 MHz, +4.1 ps at 1 GHz,
both ``func`` at the fast corner).

A first rebuild of the whole grade with the fixed sessions (``make
GRADE=1ghz finish``, before the global route limit changed) also rebuilt
the partition, which then took 677 hold cells (666 in release 1.2) and
gave the top new timing views. The top's timing-driven global placement
came out different, its tree 65 ps longer at the placement stage (mean
arrival 548.5 ps at the slow corner, 483.5 ps in release 1.2), and the top
took 908 hold cells: 1 from the partitions' pins to the output ports, 561
on the SRAM pins and 296 on the input ports. Those counts follow that
tree, not the sessions; they are why the table above compares layouts of
one placement.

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

Paths to output ports
---------------------

Release 1.2 left the paths from the partitions' pins to the top's output
ports read 18 to 47 ps harsher in the layout's timing than in sign-off, on
the same SPEF. This section traces them on release 1.2's 1 GHz top (run
``release_1_2``, commit 3f66165), on the ECO stage's database and the final
SPEF, which equals sign-off's fast-corner extraction but for its date line.
The router timed them in a session set up as the flow's routed stages set
theirs up (``load_layout_stage`` and ``time_with``, every mode and corner).
The open timing tool timed them as sign-off does, in a session of one mode
at one corner with the same SDC and port budget helper, clocks propagated
and on-chip variation. Both sides were read from ``report_checks -format
full_clock_expanded``. The open tool's slacks equal the ones that sign-off
wrote for these ends.

Hold, ``commit2_byte_en[13]`` from ``u_partition2``, ``func`` at the fast
corner, in ps:

.. list-table::
   :header-rows: 1

   * - Item
     - Router, flow's session
     - Sign-off's reading
   * - Clock to ``u_partition2/clk``
     - 125.15
     - 125.13
   * - View's arc, ``clk`` to ``commit_byte_en[13]``
     - 178.16
     - 178.17
   * - Top's gate, output buffer and wires
     - 28.29
     - 28.28
   * - Data arrival
     - 331.60
     - 331.58
   * - Budget's reference register
     - ``u_core_registers.u_quads_accepted.count[13]``
     - ``u_relay0.quad_data[44]``
   * - Its latency, as taken
     - late, 305.71 (early 265.98)
     - early, 269.44
   * - Pessimism removal
     - -12.53
     - 0.00
   * - Uncertainty, output delay
     - 8.00, 0.00
     - 8.00, 0.00
   * - Required
     - 301.18
     - 277.44
   * - Slack
     - +30.42
     - +54.14

Setup, ``commit0_valid`` from ``u_partition0``, ``func`` at the slow
corner, in ps:

.. list-table::
   :header-rows: 1

   * - Item
     - Router, flow's session
     - Sign-off's reading
   * - Clock to ``u_partition0/clk``
     - 249.01
     - 249.01
   * - View's arc, ``clk`` to ``commit_valid``
     - 409.55
     - 409.56
   * - Top's gate, output buffer and wires
     - 87.27
     - 87.19
   * - Data arrival
     - 745.83
     - 745.76
   * - Budget's reference register
     - ``u_core_registers.u_quads_accepted.count[13]``
     - ``u_replay.g_queue[0].data[47]``
   * - Its latency, as taken
     - early, 425.70 (late 492.43)
     - late, 496.13
   * - Pessimism removal
     - +27.37
     - 0.00
   * - Uncertainty, output delay
     - -38.00, -650.00
     - -38.00, -650.00
   * - Required (from the edge at 1000)
     - 765.07
     - 808.13
   * - Slack
     - +19.25
     - +62.36

The view's clock-to-output arcs, the clock latency up to the partition's
pin and the parasitics are the same on both sides to 0.1 ps. The whole
difference is in how each timer counts the output delay from its reference
register. The router times the reference pin as a capturing clock pin: at
hold it takes the register's late latency and at setup its early one, and
it removes the pessimism of the tree that the reference shares with the
launching partition. Sign-off takes the late latency at setup and the early
one at hold, with no pessimism removal. At hold the 23.7 ps are 39.7 ps of
late against early latency of the reference, less 12.5 ps of pessimism
removal, less 3.5 ps because the router picked another register. At setup
the 43.1 ps are 66.7 ps, less 27.4 ps, plus 3.7 ps from the register. The
spread between the reference's early and late latency is the 5% derate
both ways on about 290 ps (fast) and 460 ps (slow) of tree, and the
pessimism removal takes back the part shared with the partition's clock.

The router also picked the reference over every mode and corner of its
session (``count[13]``, which sits behind a clock gate), where sign-off
picks it in each mode at each corner alone (``u_relay0.quad_data[44]`` at
the fast corner and ``u_replay.g_queue[0].data[47]`` at the slow one). In a
session of one mode at the fast corner, the router picked yet another
register, ``u_quad_input.input_primitive[32]``, and read the hold path
+25.3 ps: the reading of the reference pin does not depend on the session.

Inputs with a reference pin are counted from the reference's early
latency at hold and its late one at setup by both timers, which is why the
ports' input paths agreed within the budgets' reference.

Where the hold cells went in
----------------------------

``scripts/hold_buffers.py`` classed the 571 hold cells of release 1.2's
1 GHz top, and ``scripts/hold_stages.py`` found the stage that put each in
by its name in the stage DEFs (run ``release_1_2``, its build):

.. list-table::
   :header-rows: 1

   * - Class
     - Clock tree repair (``5_cts``)
     - Global route (``6_1_global_route``)
     - Routed ECO (``8_eco``)
     - All
   * - Scan
     - 0
     - 69
     - 1
     - 70
   * - Input ports
     - 13
     - 240
     - 0
     - 253
   * - Partition pins to output ports
     - 0
     - 201
     - 0
     - 201
   * - Between ``clk`` and ``ctl_clk``
     - 0
     - 6
     - 0
     - 6
   * - SRAM pins
     - 24
     - 0
     - 0
     - 24
   * - Other register to register
     - 0
     - 17
     - 0
     - 17
   * - Total
     - 37
     - 533
     - 1
     - 571

The top repairs no hold at the clock tree stage (``cts_repair_hold`` is 0);
its 37 cells there came from the setup repair, which mends the hold misses
that it causes. The 201 cells from the partitions' pins to the output
ports all went in at global route. The stages' own hold slack on the ends
of those 196 chains, worst over the scenes (``shift`` at the fast corner
for most), against sign-off's, in ps (median, 5th percentile, largest);
where the database holds none of the class's cells, sign-off's slack is
taken less the cells' delay on the path:

.. list-table::
   :header-rows: 1

   * - Reading
     - Slack
     - Against sign-off
   * - Sign-off, with the cells
     - +79.3 / +67.4 / +88.3
     -
   * - Open timing tool, without the cells
     - +54.5 / +49.8 / +60.0
     -
   * - Clock tree stage, placement estimates
     - +36.7 / +32.7 / +42.9
     - -17.8 / -19.4 / -12.8
   * - Global route before its repair
     - +4.4 / -0.8 / +9.3
     - -50.8 / -53.6 / -45.4
   * - Global route after its repair
     - +28.6 / +23.9 / +37.6
     - -51.9 / -53.6 / -27.2
   * - Routed, the ECO stage's session
     - +51.8 / +39.8 / +60.7
     - -27.5 / -27.6 / -27.5

Global route read these ends 51 ps harsher than sign-off: the 27.5 ps of
the reference pin's reading above, and the rest from the global routes'
estimate of the clock tree. On ``commit2_byte_en[13]`` in ``shift`` at the
fast corner the estimate put the partition's clock pin at 152.3 ps (125.2
routed) and the reference's late latency at 357.9 ps (305.7 routed), with
17.7 ps of pessimism removal: the slower tree widens the spread between
early and late latency, which the router's reading counts in full. With
every end near or under the 4 ps margin there, each got a cell.

The fix
-------

The constraints stay as sign-off reads them; the layout's sessions read
them as sign-off does (``flow/common/procs.tcl``):

- Each mode at each corner is a mode of its own in the session
  (``func_fast``, ``func_slow`` and so on, one scene each), so that the
  budgets of each scene can differ.
- While a scene's constraints are read, each port delay that names a
  reference pin counts from the register nearest the mean clock arrival of
  that scene alone, the registers taken as sign-off's helper takes them
  (macros and clock gates left out, a low latch at its falling edge).
- An output's delay gets that register's late latency (setup) or early
  latency (hold) in its value, in place of the reference pin, so the
  router removes no pessimism on it. Inputs keep the reference pin, which
  both timers read alike.
- The reference is printed for each scene as it is read
  (``Port budgets of clk in func_fast: ...``), and
  ``scripts/port_references.tcl`` prints every scene's from a session set
  up as the routed stages set theirs.

The router's own reading is noted in tools/README.rst. Release 1.2's
routed top, timed again by the fixed session on the same database and
SPEF, reads the two paths above at +53.35 ps (hold) and +62.35 ps
(setup), against sign-off's +54.14 and +62.36. The 0.8 ps at hold is the
choice of register at the fast corner, below. On that database, the
class's 196 ends read within 0.2 ps of sign-off at every one:

.. list-table::
   :header-rows: 1

   * - Reading, fixed sessions
     - Slack
     - Against sign-off
   * - Routed, release 1.2's ECO stage database
     - +79.5 / +67.6 / +88.5
     - +0.2 / +0.2 / +0.2
   * - Clock tree stage of the rebuild below, placement estimates
     - +64.6 / +60.3 / +71.4
     - +10.2 / +8.2 / +15.5
   * - Global route of the rebuild, before its repair
     - +50.4 / +44.5 / +54.9
     - -5.0 / -8.1 / +1.4

The last two rows are the rebuild's own stages (below) on release 1.2's
placement and tree, against release 1.2's sign-off less the cells. Global
route now reads the class 5 ps harsher than sign-off without the cells,
at some 50 ps of slack, so its repair leaves these ends alone.

Each scene's reference
----------------------

``scripts/port_references.tcl`` on release 1.2's routed 1 GHz top (ECO
stage database, final SPEF), run twice with every corner and once with the
fast corner alone, printed the same register and latency for every scene
each time. Against sign-off's choice, from its ``sta.tsv`` (midway latency
in ps; the layout's ``func_shd_off`` equals ``func``):

.. list-table::
   :header-rows: 1

   * - Mode, corner, clock
     - Layout's register
     - Midway
     - Sign-off's register
     - Midway
   * - ``func``, slow, ``clk``
     - ``u_replay.g_queue[0].data[47]``
     - 461.19
     - the same
     - 461.15
   * - ``func``, slow, ``ctl_clk``
     - ``u_draw_staging.g_word[4].stored[26]``
     - 479.86
     - the same
     - 479.68
   * - ``shift``, slow, ``scan_clk``
     - ``u_relay1.spare_data[7]``
     - 466.90
     - the same
     - 466.90
   * - ``func``, fast, ``clk``
     - ``u_quad_input.input_tile``
     - 290.57
     - ``u_relay0.quad_data[44]``
     - 290.56
   * - ``func``, fast, ``ctl_clk``
     - ``u_draw_staging.g_word[4].stored[3]``
     - 293.41
     - ``u_draw_staging.g_word[4].stored[10]``
     - 293.37
   * - ``shift``, fast, ``scan_clk``
     - ``u_relay0.quad_data[8]``
     - 291.14
     - ``u_distributor.tag_primitive[27]``
     - 291.13

At the slow corner the registers are sign-off's. At the fast corner dozens
of registers lie within 0.01 ps of the mean, and the two timers' latencies
differ by 0.02 ps at the median (the clock port's driver is split
differently between the port and the first buffer), so each picks a
neighbour. Registers of the same midway latency differ in their early
latency: ``u_quad_input.input_tile`` has 270.24 ps early, sign-off's
register 269.44 ps, so the layout reads output hold 0.8 ps harsher and
input hold 0.8 ps kinder than sign-off there. That is what remains of the
budgets' reference, and it no longer moves between sessions.

On the rebuilt 1 GHz top (run ``corr_1ghz_top``, below) the printer again
gave the same lines in two sessions with every corner and in one with the
fast corner alone. Its registers equal sign-off's in ``func`` at the slow
corner; in ``shift`` at the slow corner and in every mode at the fast one
it picked a neighbour whose midway latency lies within 0.23 ps of
sign-off's register's.

The 1 GHz top rebuilt from its clock tree
-----------------------------------------

With the fixed sessions (commits on this branch up to a85f322), the 1 GHz
top was built again from its clock tree stage on release 1.2's placement,
against release 1.2's partition and its views, each stage run as
``flow/flow.mk`` runs it. Its global route first stopped at the grade's
setup limit of -25 ps, on the commit ready of ``u_partition3`` at
-26.2 ps, since the inputs now count from the slow corner's own reference;
with the limit at -30 ps (``flow/grades/1ghz.tcl``) the stages ran
through. Sign-off's slack group ran on it (``--only slack``, output folder
``build/signoff/riesa_tss_1ghz.corr``), with release 1.2's partition
report. This is run ``corr_1ghz_top``.

Hold cells by class and by the stage that put them in, against release
1.2's (``scripts/hold_buffers.py``, ``scripts/hold_stages.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - ``5_cts``
     - ``6_1_global_route``
     - ``8_eco``
     - All
     - Release 1.2
   * - Scan
     - 0
     - 69
     - 2
     - 71
     - 70
   * - Input ports
     - 9
     - 218
     - 0
     - 227
     - 253
   * - Partition pins to output ports
     - 0
     - 0
     - 0
     - 0
     - 201
   * - Between ``clk`` and ``ctl_clk``
     - 0
     - 3
     - 0
     - 3
     - 6
   * - SRAM pins
     - 24
     - 0
     - 0
     - 24
     - 24
   * - Other register to register
     - 0
     - 0
     - 4
     - 4
     - 17
   * - Total
     - 33
     - 290
     - 6
     - 329
     - 571

The hold cells take 28.6 um2 (48.1 in release 1.2). The top routes with
11,605 cells at 59.5% of its rows (11,841 and 60.8%).

Final slack, the layout's own report against sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout, final report
     - Sign-off
     - Release 1.2, layout
     - Release 1.2, sign-off
   * - Setup, every mode and corner
     - +11.7
     - +11.77
     - +12.4
     - +10.3
   * - Hold, every mode and corner
     - +4.2
     - +4.15
     - +0.4
     - +3.87

The top's worst hold end (``u_relay3.quad_valid`` scan input) and worst
setup end (``commit_done_valid``) read the same in both. The commit ready
keeps no hold cell between port and pin (``check-ready-path`` passed), and
its setup at the four pins is +20.4, +21.2, +33.9 and +36.4 ps in
sign-off, within 0.1 ps in the layout.

A first rebuild of the whole grade with the fixed sessions (``make
GRADE=1ghz finish``, before the global route limit changed) also rebuilt
the partition, which then took 677 hold cells (666 in release 1.2) and
gave the top new timing views. The top's timing-driven global placement
came out different, its tree 65 ps longer at the placement stage (mean
arrival 548.5 ps at the slow corner, 483.5 ps in release 1.2), and the top
took 908 hold cells: 1 from the partitions' pins to the output ports, 561
on the SRAM pins and 296 on the input ports. Those counts follow that
tree, not the sessions; they are why the table above compares layouts of
one placement.

What remains, and the margins
-----------------------------

``scripts/hold_correlation.py`` (session ``flow``) on the rebuilt top
against its sign-off, layout minus sign-off in ps (median / 95th
percentile / largest kindness; the harshest in brackets):

.. list-table::
   :header-rows: 1

   * - Class
     - Hold, ``func``
     - Hold, ``shift``
     - Setup, ``func``
   * - From a partition pin
     - +0.01 / +0.03 / +0.07 (-0.04)
     - +1.27 / +1.30 / +1.56 (0.00)
     - -1.45 / -0.04 / +0.12 (-11.15)
   * - To an output port
     - +0.04 / +0.21 / +1.27 (-0.09)
     - +1.30 / +1.42 / +1.47 (+1.17)
     - +0.06 / +0.75 / +1.05 (-0.66)
   * - From an input port
     - -0.04 / +0.08 / +0.60 (-3.56)
     - -1.29 / -1.17 / -0.65 (-4.82)
     - -0.03 / +0.09 / +0.32 (-5.42)
   * - Into a partition pin
     - 0.00 / +0.03 / +0.20 (-0.06)
     - -1.25 / +0.02 / +1.19 (-1.30)
     - -0.03 / +0.03 / +0.18 (-0.17)
   * - Register to register
     - 0.00 / +0.09 / +0.34 (-17.39)
     - 0.00 / +0.09 / +0.34 (-17.39)
     - -0.01 / +0.10 / +0.73 (-17.30)

``func_shd_off`` reads as ``func``. Both SPEF files are the same
extraction (every net equal). The ports' residual is now the choice of
reference register at the fast corner: in ``shift`` the layout's register
has 1.3 ps more early latency than sign-off's, so outputs read that much
kinder and inputs that much harsher; in ``func`` the two choices nearly
coincide on this layout. The harsh outliers, setup from the partitions'
``quad_ready`` to the relay registers (-11 ps, on ends with some 250 ps
of slack) and hold between the control clock's registers (down to -17 ps,
on ends with 35 ps and more), cost no cell; release 1.2 had them too. Of
the 117 hold ends within 10 ps of zero in ``func`` at sign-off, none
reads more than 0.06 ps kinder in the layout.

The hold margin must cover the largest kindness: 1.6 ps on the port
classes (the reference at the fast corner, run ``corr_1ghz_top``; 0.8 ps
on release 1.2's layout) and 0.3 ps between the timers inside the level,
1.9 ps in all, so a top hold margin of 2 ps would do. At setup the layout
is kinder by at most 1.1 ps on any port class and 0.7 ps inside, against
the 10 ps margin. Neither margin in ``flow/riesa_tss/settings.tcl`` is
changed here: a new margin needs a rebuild of both grades with it and
their sign-off.
