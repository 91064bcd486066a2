Release 1.1
===========

The release run built both grades and their hand-off from a clean checkout
of commit ``2c5daaa``, with ``build/`` a new empty folder:
``make signoff SIGNOFF_FLAGS=--record`` and ``make GRADE=1ghz signoff
SIGNOFF_FLAGS=--record`` side by side at four threads each, then ``make
handoff``. The 800 MHz grade's layouts came out byte for byte as release
1.0's, its hand-off files too but for the date stamps in the two GDS files,
and its figures equal release 1.0's.

Sign-off, first pass
--------------------

.. code-block:: text

   SIGNOFF PASS tss_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riesa_tss: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tss_partition_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL riesa_tss_1ghz (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  slack        52 of 54 items passed
     fail hold/func/FF: -0.001101 ns (at least 0), axi_araddr[10] to u_regs.read_address[10]$_DFFE_PP_/D;
          1 of 4913 endpoints miss, by 0.001101 ns in all
     fail hold/func_shd_off/FF: -0.001101 ns, the same path

The grade's top met hold on that input by its 3 ps margin in the layout's
own extraction, and sign-off's extraction read 4 ps less. ``make GRADE=1ghz
signoff`` stopped at the failed top, before the own checks.

ECO on sign-off's parasitics
----------------------------

The grade's top then took the flow's ECO stage on the first pass's sign-off
parasitics, a scripted stage of the same commit, and was signed off again:

.. code-block:: text

   make GRADE=1ghz riesa_tss_ECO_PARASITICS=build/signoff/riesa_tss_1ghz.first/parasitics finish
   signoff run signoff/riesa_tss_1ghz.toml --record -j 8

(the first pass's parasitics copied aside, since a sign-off run empties its
folder). The stage read 53 hold ends under its margin on those parasitics,
added 9 cells and routed 18 nets again:

.. code-block:: text

   8_eco_input: WNS 20.1 ps, TNS 0.0 ps, hold -7.4 ps, 11682 cells
   ECO: 18 nets to route again
   8_eco: WNS 17.0 ps, TNS 0.0 ps, hold 1.9 ps, 11691 cells

.. code-block:: text

   SIGNOFF PASS riesa_tss_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release bars
------------

All four levels then passed the release bars on the same builds, with
``signoff run signoff/<level>.toml --release``, each into an output folder of
its own (the grade's top on its ECO database):

.. code-block:: text

   SIGNOFF PASS tss_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riesa_tss: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tss_partition_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riesa_tss_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

There ``record`` passed against the figures that the sign-off runs wrote.
The own checks did not all pass (below), so the release bars stand beside
one open row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tss_partition``
     - ``riesa_tss``
     - ``tss_partition_1ghz``
     - ``riesa_tss_1ghz``
   * - Setup slack, every mode and corner
     - +50.2 ps
     - +32.5 ps
     - +13.4 ps
     - +22.3 ps (+22.3 ps before the ECO)
   * - Hold slack, every mode and corner
     - +4.6 ps
     - +0.3 ps
     - +1.4 ps
     - +2.6 ps (-1.1 ps before the ECO)
   * - Power at the workload
     - 26.5 mW
     - 127.6 mW, the partitions included
     - 33.2 mW
     - 159.9 mW, the partitions included
   * - Static drop at 1.0x
     - VDD 0.42%, VSS 0.44%
     - VDD_AON 1.36%, VDD_SHD 1.23%, VSS 1.39%
     - VDD 0.52%, VSS 0.55%
     - VDD_AON 1.40%, VDD_SHD 1.36%, VSS 1.43%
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
   * - Signal wire
     - 150,244 um
     - 170,451 um
     - 156,433 um
     - 171,220 um

The grade's top has one mutant more that survives than the 800 MHz grade's
draw: the retiring-tail term of the scoreboard (``retire_valid`` inverted in
``retire_valid & retire_is_tail``), the one that ``model/tail_retiring.sh``
proves equivalent at the partition; the other survivor is the SRAM scan
hold that only the scan shift check reaches, as in release 1.0. The bench
is locked for the grade, so neither gets a new test here.

Own checks
----------

800 MHz grade, ``make checks`` after its sign-off, on the same builds:

.. code-block:: text

   scan-shift: 20 chains, 0 wrong bits; 15 SRAMs, ce_in low at all samples  PASSED
   reset-sim: 21 control outputs, 0 ever unknown (RTL and netlist)           PASSED
   isolation-sim: 0 of 1899 probes unknown only with the partition outputs forced  PASSED
   flat-timing:  func slow setup 14.5, func fast hold 0.3, shift fast hold 0.3 (ps)  PASSED
   slvt-share: partition 0.1%, top 2.2%, block 0.5% of cells                 PASSED
   ir-rails: VDD_SHD 2.058%, VDD_AON 1.702%, VSS 2.287% at 1.25x             PASSED
   floorplan and scan targets, both levels                                  passed

1 GHz grade, before the ECO (``make GRADE=1ghz checks``):

.. code-block:: text

   scan-shift: PASSED   reset-sim: PASSED   isolation-sim: PASSED
   flat-timing:  mode          corner    setup WNS  setup TNS   hold WNS   hold TNS
                 func          slow           29.5        0.0        3.1        0.0
                 func          fast          150.7        0.0       -2.6      -33.0
                 func_shd_off  fast          150.7        0.0       -2.6      -33.0
                 shift         fast         4593.6        0.0       -1.9      -13.6
   flat-timing: FAILED (3 failures)

1 GHz grade, after the ECO:

.. code-block:: text

   scan-shift: 20 chains (top 455/455/454/455, each partition 1287/1286/1287/1286), 0 wrong bits;
               15 SRAMs, ce_in low at all samples                          PASSED
   reset-sim: 21 control outputs, 0 ever unknown (RTL and netlist)           PASSED
   isolation-sim: 0 of 1899 probes unknown only with the partition outputs forced  PASSED
   flat-timing:  mode          corner    setup WNS  setup TNS   hold WNS   hold TNS
                 func          slow           29.5        0.0        3.1        0.0
                 func          fast          150.7        0.0       -2.6      -32.1
                 func_shd_off  slow           29.5        0.0        3.1        0.0
                 func_shd_off  fast          150.7        0.0       -2.6      -32.1
                 shift         slow         4220.4        0.0        6.4        0.0
                 shift         fast         4594.1        0.0       -2.3      -21.5
   flat-timing: FAILED (3 failures)
   slvt-share: partition 10.1%, top 16.0%, block 10.9% of cells              PASSED
   ir-rails:     rail      top %  partition %  sum 1.25x %  limit %
                 VDD_SHD   1.362        0.524        2.358      3.0
                 VDD_AON   1.403            -        1.754      3.0
                 VSS       1.434        0.547        2.476      3.0            PASSED
   floorplan and scan targets, both levels                                  passed

Flat timing reads the grade's hold 2.6 ps short on the shader responses into
the partitions and 1.3 ps short on one commit ready branch behind partition
1's pin (runs/grade_commit_ready.rst), where each level alone meets it. The
miss stands in ``signoff/pending``.

Hand-off
--------

``make handoff`` wrote and checked the 800 MHz grade's 26 files into
``build/handoff/``, the same files in the same sizes as release 1.0's
(runs/release_1_0.rst). The grade's set was stopped as it began, while the
grade's top took its ECO, and ``make GRADE=1ghz handoff-views`` then wrote
and checked its 26 files from the ECO database into ``build/1ghz/handoff/``,
in bytes:

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - ``ir_rails.txt``
     - 1,230
   * - ``riesa_tss.gds``
     - 45,504,492
   * - ``riesa_tss.lef``
     - 317,897
   * - ``riesa_tss.spef``
     - 22,014,745
   * - ``riesa_tss.upf``
     - 3,666
   * - ``riesa_tss.v``
     - 1,393,319
   * - ``riesa_tss_bumps.csv``
     - 425
   * - ``riesa_tss_bumps.png``
     - 21,814
   * - ``riesa_tss_fast.lib``
     - 1,606,041
   * - ``riesa_tss_func.sdc``
     - 790,263
   * - ``riesa_tss_func_shd_off.sdc``
     - 790,799
   * - ``riesa_tss_pg.v``
     - 1,733,738
   * - ``riesa_tss_scan.json``
     - 8,228
   * - ``riesa_tss_shift.sdc``
     - 843,115
   * - ``riesa_tss_slow.lib``
     - 1,611,449
   * - ``riesa_tss_typical.lib``
     - 1,608,021
   * - ``tss_partition.gds``
     - 27,283,376
   * - ``tss_partition.lef``
     - 73,322
   * - ``tss_partition.spef``
     - 26,036,030
   * - ``tss_partition.v``
     - 3,078,851
   * - ``tss_partition_fast.lib``
     - 1,252,936
   * - ``tss_partition_func.sdc``
     - 188,157
   * - ``tss_partition_pg.v``
     - 3,560,903
   * - ``tss_partition_shift.sdc``
     - 206,496
   * - ``tss_partition_slow.lib``
     - 1,245,134
   * - ``tss_partition_typical.lib``
     - 1,222,980

Times: the two grades' sign-off ran side by side from 08:33 to 10:01 UTC,
the 800 MHz hand-off took until 10:03, and the grade's ECO, second top
sign-off, own checks and hand-off ran from 10:17 to 10:57 UTC.
