Release 1.2
===========

The release run ``release_1_2`` built both grades and their hand-off from
a clean checkout of commit ``3f66165``, with ``build/`` a new empty folder:
``make signoff SIGNOFF_FLAGS=--record`` and ``make GRADE=1ghz signoff
SIGNOFF_FLAGS=--record`` side by side (four threads each for sign-off and
the checks, the layout's pinned eight), then ``make handoff`` once, then
``signoff run signoff/<level>.toml --release`` on all four levels, each
into an output folder of its own. No step ran by hand between them.

What changed since release 1.1
------------------------------

- The routed levels are extracted as sign-off extracts them, and the ECO
  stage, the final SPEF, the partition's timing views (one corner a
  session) and the hand-off read that extraction
  (runs/hold_correlation.rst, The fix). The ECO on sign-off's parasitics
  is no longer needed.
- The top's hold margin is 4 ps (was 3), derived in
  runs/hold_correlation.rst.
- Flat timing counts the top's port budgets from the register that the top
  alone counts them from.
- The 800 MHz grade keeps hold cells off the commit ready path, as the
  1 GHz grade does, with 65 ps of input hold margin on the partition's
  ``commit_ready`` (``flow/grades/800mhz.tcl``), and repairs the slew of
  nets that the test pins hold constant.
- A new own check, ``check-ready-path``, fails on a hold cell between a
  commit ready port and its partition's pin (doc/checks.rst).

Since ``flow/`` changed under both grades, both were rebuilt, and the
800 MHz grade's figures below come from this run. The 800 MHz grade's
layouts and the 1 GHz top's are new. The 1 GHz partition's picture came
out byte for byte as release 1.1's and its figures equal 1.1's, so its
layout is most likely 1.1's; its files were not compared with 1.1's, whose
build folder is gone.

The first release run
---------------------

A first run of the same steps on commit ``7601a06`` (the same as
``3f66165`` but for the 800 MHz grade's constant-net repair) was stopped
once the 800 MHz top's sign-off had failed its electrical check, before
that run's verdict line and the 1 GHz top's full sign-off:

.. code-block:: text

   SIGNOFF PASS tss_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tss_partition_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   16 of 19 items passed
     fail slew/func/SS: 6 pins over; worst u_draw_state.u_table._262_/B 0.3602 ns (at most 0.32),
          u_bin_buffer.g_bank[1].u_bank._014_/A1 0.3557 ns (at most 0.32)

The net is the inverted scan enable that gates the bin buffer banks and
the draw-state table: 20.6 fF of wire on an INVx1 (``_4103_``). The
layout's own timing takes it as a constant net (its slew reads 0 there),
so repair never saw it. The 1 GHz grade had met the same fault in its
first sign-off and repairs such nets (``repair_test_nets``); the 800 MHz
grade did not, and passed in release 1.1, where that net's slew stayed
under the limit. Commit ``3f66165`` turns the repair on for the grade. The
1 GHz grade's inputs are the same in both commits; its top's slack group
(``--only slack``) had passed in that run with hold +3.9 ps and setup
+10.3 ps, the same as below, and the 800 MHz top's with hold +4.8 ps.

Sign-off, first pass
--------------------

.. code-block:: text

   SIGNOFF PASS tss_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riesa_tss: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tss_partition_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riesa_tss_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each grade's ``make signoff`` ran the sign-off of both levels and then
``make checks``, and ended with status 0 (800 MHz at 15:48 UTC, 1 GHz at
15:51 UTC, from 14:43).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tss_partition``
     - ``riesa_tss``
     - ``tss_partition_1ghz``
     - ``riesa_tss_1ghz``
   * - Setup slack, every mode and corner
     - +12.9 ps (1.1: +50.2)
     - +67.4 ps (1.1: +32.5)
     - +13.4 ps (1.1: +13.4)
     - +10.3 ps (1.1: +22.3)
   * - Hold slack, every mode and corner
     - +5.2 ps (1.1: +4.6)
     - +2.1 ps (1.1: +0.3)
     - +1.4 ps (1.1: +1.4)
     - +3.9 ps (1.1: +2.6 after an ECO by hand, -1.1 before)
   * - Power at the workload
     - 26.5 mW
     - 127.5 mW, the partitions included
     - 33.2 mW
     - 159.9 mW, the partitions included
   * - Static drop at 1.0x
     - VDD 0.42%, VSS 0.44%
     - VDD_AON 1.52%, VDD_SHD 1.23%, VSS 1.39%
     - VDD 0.52%, VSS 0.55%
     - VDD_AON 1.45%, VDD_SHD 1.36%, VSS 1.43%
   * - Lines, branches covered
     - 214 of 214, 87 of 87
     - 682 of 682, 308 of 309
     - 214 of 214, 87 of 87
     - 682 of 682, 308 of 309
   * - Mutants caught, all and control
     - 29 of 30 (one more proved equivalent), 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30 (one more proved equivalent), 20 of 20
     - 28 of 30, 20 of 20
   * - Synthesized cells
     - 13,466
     - 6,222
     - 13,593
     - 6,250
   * - Cells placed, routed (layout stages)
     - 16,127, 16,996
     - 10,682, 12,478
     - 16,391, 17,486
     - 10,663, 11,841
   * - Hold buffers
     - 550
     - 620
     - 666
     - 571
   * - Signal wire
     - 149,847 um
     - 169,682 um
     - 156,433 um
     - 172,972 um

The 800 MHz partition gave 37 ps of setup for its hold-free ready pin: its
worst setup end is now ``commit_ready`` into
``u_staging.u_commit.u_output.head_data[18]`` (+12.9 ps), through the hold
cells that the 65 ps margin puts on the ready's branches behind the pin
(550 hold cells in the partition, 480 in 1.1). The 800 MHz top has 249
hold buffers fewer than in
1.1 and no hold cell on the ready nets. The 1 GHz top has 177 more than in
1.1; 201 of its 571 sit on paths from partition pins to output ports,
whose median hold slack without them is 54.5 ps in the open timing tool
(``scripts/hold_buffers.py``), the class that the layout's timing reads
18 to 47 ps harsher (runs/hold_correlation.rst).

Hold against the 8 ps uncertainty
---------------------------------

Sign-off's hold slack at the fast corner comes on top of the 8 ps of hold
uncertainty that the constraints set on ``clk``. At the tops: +2.1 ps at
800 MHz (release 1.1: +0.3 ps) and +3.9 ps at 1 GHz (release 1.1: +2.6 ps,
and only after an ECO by hand on the first pass's parasitics). In flat
timing: +5.0 ps at 800 MHz (release 1.1: +0.3 ps) and +3.7 ps at 1 GHz
(release 1.1: -2.6 ps).

The 800 MHz top's worst hold end is the commit ready pin of
``u_partition3``, where no hold cell may go. That partition's clock lands
22.1 ps after the top registers' mean at the fast corner (the target lag is
12 ps, within 10), so its ready pin has the least hold of the four. The ECO
stage read +1.0 ps there after its repair, under its 4 ps margin, and
could not pad it (the repair reported that it could not mend every hold
end within the margin); the final report, a new session, read
-1.4 ps; sign-off read +2.15 ps. The flow does not stop on that reading,
since sign-off's is the one that counts; it is open (below).

Commit ready at the four pins
-----------------------------

No hold cell stands between a commit ready port and its partition's pin,
in the top or in the partition, in either grade (``check-ready-path``):

.. code-block:: text

   800 MHz:
   top commit0_ready -> u_partition0/commit_ready: input132 (BUFx2_ASAP7_75t_R), _4097_ (OA21x2_ASAP7_75t_SL)
   top commit1_ready -> u_partition1/commit_ready: input133 (BUFx2_ASAP7_75t_R), _4503_ (OA21x2_ASAP7_75t_SL)
   top commit2_ready -> u_partition2/commit_ready: input134 (BUFx2_ASAP7_75t_R), _4434_ (OA21x2_ASAP7_75t_SL)
   top commit3_ready -> u_partition3/commit_ready: input135 (BUFx2_ASAP7_75t_L), _4572_ (OA21x2_ASAP7_75t_L)
   partition commit_ready: input1 (BUFx6f_ASAP7_75t_SL); its net drives 4 pins
   ready-path: PASSED: no hold cell between the commit ready ports and the partitions' pins
   1 GHz:
   top commit0_ready -> u_partition0/commit_ready: input132 (BUFx3_ASAP7_75t_SL), _4112_ (OA21x2_ASAP7_75t_SL)
   top commit1_ready -> u_partition1/commit_ready: input133 (BUFx3_ASAP7_75t_SL), _4518_ (OA21x2_ASAP7_75t_SL)
   top commit2_ready -> u_partition2/commit_ready: input134 (BUFx3_ASAP7_75t_SL), _4449_ (OA21x2_ASAP7_75t_SL)
   top commit3_ready -> u_partition3/commit_ready: input135 (BUFx6f_ASAP7_75t_SL), remap3862 (OAI21x1_ASAP7_75t_SL), remap3863 (INVx4_ASAP7_75t_SL)
   partition commit_ready: input1 (BUFx6f_ASAP7_75t_SL); its net drives 13 pins
   ready-path: PASSED: no hold cell between the commit ready ports and the partitions' pins

The ready's slack at each pin, from the top's sign-off (``func``, hold at
the fast corner, setup at the slow one), in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - 800 MHz hold
     - 800 MHz setup
     - 1 GHz hold
     - 1 GHz setup
   * - ``u_partition0/commit_ready``
     - +9.4
     - +89.3
     - +9.1
     - +35.6
   * - ``u_partition1/commit_ready``
     - +11.8
     - +84.8
     - +10.1
     - +34.6
   * - ``u_partition2/commit_ready``
     - +16.0
     - +80.1
     - +32.9
     - +10.3
   * - ``u_partition3/commit_ready``
     - +2.1
     - +98.3
     - +30.4
     - +12.3

The 800 MHz grade's margin came from two earlier layouts of the grade, on
the 1 GHz grade's settings for the path (builds of a scratch checkout whose
folders were lost when the machine was replaced; their figures are from
that session's notes): at 50 ps of input hold margin (run ``exp800_50``)
the routed top missed hold at a partition's pin by 8.0 ps; at 65 ps
(``exp800_65``) it met hold after its ECO with 4.5 ps in the layout's
reading, and the partition kept 12.9 ps of setup, from 48. The release's
layouts, with the constant-net repair on as well, give the figures above.

Own checks
----------

800 MHz grade, ``make checks`` after its sign-off:

.. code-block:: text

   scan-shift: 20 chains (top 455/455/454/455, each partition 1287/1286/1287/1286), 0 wrong bits;
               15 SRAMs, ce_in low at all samples                          PASSED
   reset-sim: 21 control outputs, 0 ever unknown (RTL and netlist)           PASSED
   isolation-sim: 0 of 1899 probes unknown only with the partition outputs forced  PASSED
   flat-timing:  mode          corner    setup WNS  setup TNS   hold WNS   hold TNS
                 func          slow           68.3        0.0       14.9        0.0
                 func          fast          220.6        0.0        5.0        0.0
                 func_shd_off  slow           68.3        0.0       14.9        0.0
                 func_shd_off  fast          220.6        0.0        5.0        0.0
                 shift         slow         4033.9        0.0       16.7        0.0
                 shift         fast         4493.8        0.0        5.0        0.0
   flat-timing: PASSED
   slvt-share: partition 0.2%, top 2.9%, block 0.6% of cells                 PASSED
   ir-rails:     rail      top %  partition %  sum 1.25x %  limit %
                 VDD_SHD   1.225        0.422        2.059      3.0
                 VDD_AON   1.523            -        1.903      3.0
                 VSS       1.391        0.440        2.288      3.0            PASSED
   ready-path: PASSED
   floorplan and scan targets, both levels                                  passed

1 GHz grade, ``make GRADE=1ghz checks`` after its sign-off:

.. code-block:: text

   scan-shift: 20 chains (top 455/455/454/455, each partition 1287/1286/1287/1286), 0 wrong bits;
               15 SRAMs, ce_in low at all samples                          PASSED
   reset-sim: 21 control outputs, 0 ever unknown (RTL and netlist)           PASSED
   isolation-sim: 0 of 1899 probes unknown only with the partition outputs forced  PASSED
   flat-timing:  mode          corner    setup WNS  setup TNS   hold WNS   hold TNS
                 func          slow           10.5        0.0       26.5        0.0
                 func          fast          137.4        0.0        3.7        0.0
                 func_shd_off  slow           10.5        0.0       26.5        0.0
                 func_shd_off  fast          137.4        0.0        3.7        0.0
                 shift         slow         4231.9        0.0       23.1        0.0
                 shift         fast         4572.1        0.0        4.7        0.0
   flat-timing: PASSED
   slvt-share: partition 10.1%, top 6.6%, block 9.6% of cells                PASSED
   ir-rails:     rail      top %  partition %  sum 1.25x %  limit %
                 VDD_SHD   1.362        0.524        2.358      3.0
                 VDD_AON   1.447            -        1.809      3.0
                 VSS       1.429        0.547        2.470      3.0            PASSED
   ready-path: PASSED
   floorplan and scan targets, both levels                                  passed

(The lines are shortened from the checks' output; the tables are as
printed.)

Correlation on the release's layouts
------------------------------------

``scripts/hold_correlation.py`` on the four routed levels of this run
(runs/hold_correlation.rst, Release 1.2's layouts): inside each level the
layout's timing and sign-off's agree within 0.2 ps at hold and 0.3 ps at
setup; the tops' port paths differ by the budgets' reference (hold 3.5 ps
harsher to 2.9 ps kinder by mode, setup up to 7.3 ps kinder), which the
4 ps hold and 10 ps setup margins cover.

Hand-off
--------

``make handoff`` wrote and checked each grade's 26 files into
``build/handoff/`` and ``build/1ghz/handoff/`` (9 minutes, to 16:00 UTC),
from the builds above; each file was checked as it was written, and both
grades' sign-off reports read ``PASS`` there. The partition's timing views
in the hand-off are the files that the top read (``cmp`` equal at each
corner), written one corner a session from the final SPEF, and both SPEF
files are the flow's final extraction, which is sign-off's
(doc/integration.rst names the extraction and corner of each file). Sizes
in bytes:

.. list-table::
   :header-rows: 1

   * - File
     - 800 MHz
     - 1 GHz
   * - ``ir_rails.txt``
     - 1,217
     - 1,240
   * - ``riesa_tss.gds``
     - 44,982,744
     - 45,469,396
   * - ``riesa_tss.lef``
     - 317,860
     - 317,897
   * - ``riesa_tss.spef``
     - 18,642,949
     - 17,844,983
   * - ``riesa_tss.upf``
     - 3,666
     - 3,666
   * - ``riesa_tss.v``
     - 1,447,774
     - 1,402,500
   * - ``riesa_tss_bumps.csv``
     - 425
     - 425
   * - ``riesa_tss_bumps.png``
     - 21,814
     - 21,814
   * - ``riesa_tss_fast.lib``
     - 1,606,522
     - 1,607,320
   * - ``riesa_tss_func.sdc``
     - 783,811
     - 807,683
   * - ``riesa_tss_func_shd_off.sdc``
     - 784,347
     - 808,219
   * - ``riesa_tss_pg.v``
     - 1,814,509
     - 1,748,019
   * - ``riesa_tss_scan.json``
     - 8,228
     - 8,228
   * - ``riesa_tss_shift.sdc``
     - 835,715
     - 802,415
   * - ``riesa_tss_slow.lib``
     - 1,612,029
     - 1,611,988
   * - ``riesa_tss_typical.lib``
     - 1,608,647
     - 1,608,868
   * - ``tss_partition.gds``
     - 26,358,978
     - 27,283,376
   * - ``tss_partition.lef``
     - 73,322
     - 73,322
   * - ``tss_partition.spef``
     - 30,105,595
     - 31,442,372
   * - ``tss_partition.v``
     - 3,033,857
     - 3,078,851
   * - ``tss_partition_fast.lib``
     - 1,273,233
     - 1,253,280
   * - ``tss_partition_func.sdc``
     - 204,429
     - 203,525
   * - ``tss_partition_pg.v``
     - 3,501,209
     - 3,560,903
   * - ``tss_partition_shift.sdc``
     - 193,784
     - 201,956
   * - ``tss_partition_slow.lib``
     - 1,275,376
     - 1,248,210
   * - ``tss_partition_typical.lib``
     - 1,239,091
     - 1,224,772

Release bars
------------

All four levels then passed the release bars on the same builds, with
``signoff run signoff/<level>.toml --release -j 3``, each into an output
folder of its own, side by side from 16:00 to 16:45 UTC:

.. code-block:: text

   SIGNOFF PASS tss_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riesa_tss: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tss_partition_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riesa_tss_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

There ``record`` passed against the figures that the sign-off runs wrote
to ``runs/signoff.csv`` (21 of 21 items at the 800 MHz top). Every own
check passed in both grades, so ``signoff/pending`` is empty.

Open
----

- The 800 MHz top's commit ready pin of ``u_partition3`` holds +2.1 ps at
  sign-off and ended under the top's 4 ps margin in the layout's own
  reading (+1.0 ps after the ECO), since no hold cell may go there and the
  partition's clock landed 22.1 ps after the top's mean against a target
  of 12 ps. A partition lag nearer zero at this grade, or a balance
  tolerance under 10 ps, would give it room; neither was tried.
- The layout's sessions pick the port budgets' reference over every mode
  and corner, and it moves between sessions by 3 to 5 ps on the tops'
  port paths; the margins cover it (runs/hold_correlation.rst, Open).
- Paths from partition pins and to output ports read 18 to 47 ps harsher
  in the layout's timing than in sign-off; at the 1 GHz top that costs
  some 200 hold buffers that sign-off does not need.
- Timing and power through the SRAMs rest on their typical-only views,
  and the drop on the specification's estimated SRAM power.
- DRC runs on sampled windows (36 of 105 at each partition, 119 of 595 at
  each top).
- The package's thermal budget for the 1 GHz grade's 160 mW is the
  integrator's to confirm (doc/integration.rst, 1 GHz grade).
