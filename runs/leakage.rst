Leakage and flavour recovery
============================

Run ``leakage_first`` added the flavour recovery stage (``9_recovery``,
``flow/common/recovery.tcl``) between the routed ECO and finish, and the
power report (``flow/common/power.tcl``) at the routed ECO and after the
recovery, and built both grades with ``make finish`` and ``make GRADE=1ghz
finish`` on a build folder seeded with release 1.2's stages. The routed ECO
of all four levels came out byte for byte as release 1.2's (the tops were
laid out again, since their stamps now name the partition's views of the
routed ECO, and their DEFs from global placement to the routed ECO equal
1.2's), so release 1.2's sign-off figures are the figures before the
recovery.

Where the leakage is
--------------------

Sign-off's power check runs at the typical corner (no ``[power]`` corner is
set, so the default holds), in the functional mode, on the workload's
simulated activity. At that corner the SRAMs' Liberty leakage is 387 uW at
each level (two 64x256 and one 128x64 in the partition, two 256x64 and one
64x256 at the top). The standard cells leak 6 to 22 uW: an SLVT cell about
three times as much as an LVT cell and fifty times as much as an RVT cell
(9.6, 2.9 and 0.18 nW on average in the 1 GHz partition). Release 1.2's
sign-off, from ``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - Level
     - Leakage
     - Standard cells
     - Of them SLVT
     - Power, ``power_mw``
   * - ``tss_partition``
     - 0.393 mW
     - 6.3 uW
     - 0.6 uW
     - 26.47 mW
   * - ``riesa_tss``, own cells and SRAMs
     - 0.394 mW
     - 6.9 uW
     - 3.4 uW
     - 21.64 mW (127.53 with the partitions)
   * - ``tss_partition_1ghz``
     - 0.409 mW
     - 22.3 uW
     - 15.6 uW
     - 33.15 mW
   * - ``riesa_tss_1ghz``, own cells and SRAMs
     - 0.404 mW
     - 17.4 uW
     - 13.6 uW
     - 27.24 mW (159.85 with the partitions)

Leakage is 1.2 to 1.8% of each level's power and 1.3 to 1.5% of the
block's, so no flavour change can move the workload's power much. The
standard cells' share, most of it SLVT in the 1 GHz grade, is where the
recovery can act.

The flow's power report
-----------------------

``flow/common/power.tcl`` loads a routed stage in the functional mode at the
typical corner, reads the stage's own extraction (sign-off's extractor and
rules), sets the inputs to the timer's default activity of 0.1 transitions a
cycle at a duty of 0.5, and runs ``report_power``. It writes
``layout/reports/<stage>.power.rpt``, with leakage by flavour and by SRAM, and
a line in ``layout/reports/power.csv``. ``make finish`` runs it on
``8_eco`` and ``9_recovery``.

It differs from sign-off's power check in method as follows.

- Activity. Sign-off simulates the bench's sustained workload on the final
  netlist and annotates each pin's toggle rate and duty. The report sets
  only the inputs and lets the timer propagate their activity through the
  logic, which overstates the logic's switching. Its internal and switching
  power are therefore estimates: the sum of internal, switching and leakage
  came out 15 to 16% above sign-off's in the partitions and 29 to 30% above
  it at the tops.
- SRAM access power. Sign-off adds ``power.macro_mw`` for every SRAM (the
  specification's one access a cycle) and, at the top, each partition's own
  run. The report has only the SRAMs' Liberty figures and counts no
  partition at the top.
- What is the same: the typical corner, the functional mode, the
  constraints' clocks, loads and drivers, propagated clocks, and the
  extraction. Neither counts glitches.

Leakage hardly depends on activity, and the report's leakage lies within
0.5% of sign-off's at every level (0.3926 against 0.3930 mW in the 800 MHz
partition, 0.4071 against 0.4090 mW in the 1 GHz partition, 0.3924 against
0.3936 and 0.4026 against 0.4041 mW at the tops, before the recovery).

The recovery stage
------------------

The stage loads the routed ECO with every mode at the slow and fast
corners, times it on its own extraction with the constraints read twice, as
the routed ECO reads them for its last report, and tries each SLVT or LVT
logic cell from the most setup slack down, to its RVT twin first and then,
for an SLVT cell, to LVT. The twins' LEF macros differ only in their
threshold layers (same size, pins and pin shapes), which the stage checks in
the database before a swap. A swap stays only where the paths through the
cell keep the 10 ps setup margin, the worst setup stays at the margin (or
where it started, if below), the worst hold and slew slack do not get worse,
and every driver of the cell's inputs keeps its hold slack or the hold
margin. The stage then checks that no instance moved, saves, extracts the
saved database again and judges it once more. It fails on setup under that
floor, hold worse than before, an added slew, load or fanout violation, or a
moved instance.

Two first attempts were changed before the run that counts.

Cause. The first version recovered every cell but the clock trees,
registers, hold, tie and dont_touch cells and the nets kept free of hold
cells. In the partitions it spent the port paths' slack down to the
margin, which changed the partition's timing views, and every top stage
from global placement on depends on those views. The rebuilt 1 GHz top
stopped at global route: setup -30.8 ps on
``shader1_req_ready`` to ``u_partition1/req_ready`` and -29.0 ps on
``commit2_ready`` to ``u_tile_tracker.observed[2]``, where release 1.2's
global route had +11.2 ps at ``u_partition3/req_ready``. The rebuilt
800 MHz top left its routed ECO with -3.0 ps of hold in the layout's
reading, where release 1.2's had +1.0 ps. The top is closed on the arcs of
the partition's views, not on the partition's port budgets.

Fix. The partition keeps every cell on the nets between its ports and its
registers, and the top is placed, clocked and routed against timing views of
the partition's routed ECO (``layout/views/``), taking the final views only
from its own routed ECO on. The recovery, which comes last, then lays no top
out again: the final views differ from those of the routed ECO only in the
minimum period and by at most 0.02 ps on a few arcs of the 1 GHz
partition, through slews that merge into the port paths from other inputs,
and the tops' routed ECO on the final views equals 1.2's.

Cause. At the tops, the port budgets' reference moves between the first and
the second reading of the constraints in one session, as
runs/hold_correlation.rst found between sessions. The second version read the constraints once and
recovered the 1 GHz top from 12.4 to 10.0 ps of setup in that reading, and
the stage's own judge after extracting again (a second reading) read 7.6 ps
and failed, as it must. Reading twice at the start, as the routed ECO does,
made the stage agree with itself, but then a new session (finish, first
reading) read the shader request outputs at 1.6 ps:

.. code-block:: text

   shader1_req_data[10] (output)         926.07  924.46    1.62 (MET)
   Startpoint: u_clamp_south1.open$_SDFF_PP0_

Fix. The tops keep their port paths too, until the layout's sessions read
the port budgets as sign-off does. A third reading gave the same figures as
the second (10.0 ps setup and 5.5 ps hold at the 1 GHz top's routed ECO,
against 12.4 and 0.4 ps in the first).

What the stage kept and swapped:

.. list-table::
   :header-rows: 1

   * - Level
     - Candidates
     - Swapped (SLVT to RVT, SLVT to LVT, LVT to RVT)
     - Kept on port paths
     - Kept on clock or hold-free nets
   * - ``tss_partition``
     - 97
     - 93 (1, 0, 92)
     - 129
     - 371
   * - ``riesa_tss``
     - 553
     - 551 (208, 0, 343)
     - 904
     - 213
   * - ``tss_partition_1ghz``
     - 1,844
     - 1,676 (693, 115, 868)
     - 936
     - 370
   * - ``riesa_tss_1ghz``
     - 457
     - 438 (196, 3, 239)
     - 1,725
     - 250

Three builds of each partition's stage (with the constraints read once,
then twice, then with the tops' port paths kept too) wrote the same DEF
(sha256 ``3efcc083...`` at 800 MHz and ``1dbdbd21...`` at 1 GHz).

Before and after
----------------

Before is the routed ECO (equal to release 1.2's) and release 1.2's
sign-off; after is the recovery and sign-off's ``slack`` and ``power``
groups on run ``leakage_first``. Shares count logic cells of the DEF
(``scripts/slvt_share.py``). Layout setup and hold are the stage's own
reading; in a new session (finish) the 800 MHz top reads hold -1.4 ps before
and after, and the 1 GHz top 12.4 then 11.0 ps of setup and 0.4 ps of hold,
as in release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tss_partition``
     - ``riesa_tss``
     - ``tss_partition_1ghz``
     - ``riesa_tss_1ghz``
   * - Leakage at sign-off, mW
     - 0.3930 to 0.3929
     - 0.3936 to 0.3918
     - 0.4090 to 0.3997
     - 0.4041 to 0.4017
   * - Standard cells' leakage at sign-off, uW
     - 6.27 to 6.17
     - 6.91 to 5.05
     - 22.25 to 13.01
     - 17.35 to 14.98
   * - Leakage in the flow's report, mW
     - 0.3926 to 0.3925
     - 0.3924 to 0.3911
     - 0.4071 to 0.3982
     - 0.4026 to 0.4007
   * - Power at sign-off, ``power_mw``
     - 26.472 to 26.467
     - 21.644 to 21.641 (own cells and SRAMs)
     - 33.152 to 33.127
     - 27.243 to 27.238 (own cells and SRAMs)
   * - Total in the flow's report, mW
     - 13.924 to 13.921
     - 12.399 to 12.386
     - 17.355 to 17.289
     - 15.906 to 15.880
   * - SLVT share
     - 0.2% to 0.2% (33 to 32)
     - 2.9% to 1.0% (317 to 109)
     - 10.1% to 5.1% (1,624 to 816)
     - 6.6% to 4.6% (671 to 472)
   * - LVT share
     - 3.6% to 3.0%
     - 12.7% to 9.5%
     - 9.5% to 4.8%
     - 17.4% to 15.1%
   * - RVT share
     - 96.2% to 96.8%
     - 84.4% to 89.5%
     - 80.4% to 90.1%
     - 76.0% to 80.3%
   * - Setup in the layout, ps
     - 12.9 to 12.9
     - 18.4 to 18.2
     - 13.5 to 10.0
     - 10.0 to 10.0
   * - Hold in the layout, ps
     - 5.2 to 5.2
     - 1.0 to 1.0
     - 1.8 to 1.8
     - 5.5 to 5.5
   * - Setup at sign-off, ps
     - +12.9 to +12.9
     - +67.4 to +22.7
     - +13.4 to +10.1
     - +10.3 to +10.3
   * - Hold at sign-off, ps
     - +5.2 to +5.2
     - +2.1 to +2.1
     - +1.4 to +1.4
     - +3.9 to +3.9

For the whole block (the top and four partitions) at sign-off:

.. list-table::
   :header-rows: 1

   * - Grade
     - Leakage
     - Standard cells' leakage
     - Power
     - SLVT share
   * - 800 MHz
     - 1.965 to 1.963 mW
     - 32.0 to 29.7 uW
     - 127.53 to 127.51 mW
     - 0.6% to 0.3%
   * - 1 GHz
     - 2.040 to 2.001 mW
     - 106.4 to 67.0 uW
     - 159.85 to 159.74 mW
     - 9.6% to 5.0%

In the 1 GHz grade the recovery takes 39 uW of leakage off the block, 37%
of the standard cells' leakage and 1.9% of all leakage, and 0.11 mW (0.07%)
off the workload's power. The 800 MHz grade, which synthesis already kept in
RVT, gains 2.3 uW. The 800 MHz top's setup at sign-off falls from +67.4 to
+22.7 ps, now on the register path from ``u_core_reset_sync.logic_stage``
to ``u_clamp_south0.port_open``, whose slack the recovery spent; the layout
keeps every path through a swapped cell at 10 ps or more.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed (each partition), 54 of 54 (each top)
   PASS  power        3 of 3 items passed (each partition), 4 of 4 (each top)
   figures: power_mw=26.467 period_ns=1.25 setup_slack_ns=0.012927 hold_slack_ns=0.005245
   figures: power_mw=21.641 period_ns=1.25 setup_slack_ns=0.022659 hold_slack_ns=0.002145
   figures: power_mw=33.127 period_ns=1 setup_slack_ns=0.010103 hold_slack_ns=0.001418
   figures: power_mw=27.238 period_ns=1 setup_slack_ns=0.010299 hold_slack_ns=0.003867

The tops' configurations take the partition's power from
``build/signoff/tss_partition/report.json`` (``_1ghz`` for the grade). That
run is partial here, so the tops' ``power_mw`` counts their own cells and
SRAMs only, and the block's power above adds four partitions' figures by
hand.

The stage's own checks were seen to fail on their bad inputs
(``make check-recovery-mutants``, 800 MHz grade): every swap taken unchecked
failed both levels on setup (-14.13 ps in the partition, -16.15 ps at the
top, under 10.00 ps), and the worst hold end's driver made SLVT after the
recovery failed them on hold (5.23 to -7.09 ps, and 1.01 to -0.59 ps).

Commands
--------

.. code-block:: text

   make finish
   make GRADE=1ghz finish
   make check-recovery-mutants
   make handoff-tss_partition handoff-riesa_tss
   make GRADE=1ghz handoff-tss_partition handoff-riesa_tss
   signoff run signoff/tss_partition.toml --only slack,power -j 4 --out build/signoff/tss_partition.leak
   signoff run signoff/tss_partition_1ghz.toml --only slack,power -j 4 --out build/signoff/tss_partition_1ghz.leak
   ln -s tss_partition.leak build/signoff/tss_partition
   ln -s tss_partition_1ghz.leak build/signoff/tss_partition_1ghz
   signoff run signoff/riesa_tss.toml --only slack,power -j 4 --out build/signoff/riesa_tss.leak
   signoff run signoff/riesa_tss_1ghz.toml --only slack,power -j 4 --out build/signoff/riesa_tss_1ghz.leak
   scripts/slvt_share.py --def tss_partition=build/tss_partition/layout/8_eco.def riesa_tss=build/riesa_tss/layout/8_eco.def

Each level's hand-off views of both grades (GDS, netlists, LEF, SPEF,
constraints and Liberty) were built from the recovered databases and passed
their own checks, the netlists linking at the slow corner in every flavour
that they hold. The rest of ``make handoff`` (UPF, bump map, scan list and
the IR figures, which need full sign-off runs) did not run.

What was not checked
--------------------

Only sign-off's ``slack`` and ``power`` groups ran on the recovered
layouts: not ``electrical`` (the stage holds the layout's slew, load and
fanout counts, but sign-off's slew on nets that the test pins hold constant
is not seen in the layout; the stage leaves such drivers alone), nor
``drc``, ``lvs``, ``routing``, ``equiv``, ``gatesim`` or the rest. Flat
timing (``check-flat-timing``) and the other own checks did not run. The
recovery mutants ran in the 800 MHz grade only. The 1 GHz grade's hold
cells, whose classes the recovery does not touch, were not counted again.
