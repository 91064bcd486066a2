Release 1.0
===========

The release run built both levels and their hand-off from a clean checkout
of commit ``2a04af9``, with ``build/`` a new empty folder, in one pass:
``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``, at the
default four threads (85 minutes 43 seconds in all). The layouts came out
identical to those of the working runs before it (the same slack, cells and
area at every stage), and the figures below are this run's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tss_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riesa_tss: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` was not applicable because the run wrote its figures to
``runs/signoff.csv``. ``signoff/pending`` is empty.

Both levels then passed the release bars on the same builds, with
``signoff run signoff/<level>.toml --release -j 8``, the partition first
(about 20 and 30 minutes):

.. code-block:: text

   SIGNOFF PASS tss_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riesa_tss: 30 passed; not applicable: frozen, antenna, rebuilt, faults

There ``record`` passed against the figures that the first run wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tss_partition``
     - ``riesa_tss``
   * - Setup slack, every mode and corner
     - +50.2 ps
     - +32.5 ps
   * - Hold slack, every mode and corner
     - +4.6 ps
     - +0.3 ps
   * - Power at the workload
     - 26.5 mW
     - 127.6 mW, the partitions included
   * - Static drop at 1.0x, worst rail
     - 0.44%
     - 1.39% (VDD_AON 1.36%, VDD_SHD 1.23%, VSS 1.39%)
   * - Lines, branches covered
     - 214 of 214, 87 of 87
     - 682 of 682, 308 of 309
   * - Mutants caught, all and control
     - 29 of 30 (one more proved equivalent), 20 of 20
     - 29 of 30, 20 of 20
   * - Synthesized cells
     - 13,466
     - 6,222
   * - Die area
     - 9,886.6 um2
     - 57,886 um2
   * - Signal wire
     - 150,244 um
     - 170,451 um

Own checks
----------

``make checks`` ran after the sign-off, on the same builds:

.. code-block:: text

   scan-shift: 20 chains (top 455/455/454/455, each partition 1287/1286/1287/1286), 0 wrong bits;
               15 SRAMs, ce_in low at all 5659 samples                           PASSED
   reset-sim: 21 control outputs over 89 cycles, 0 ever unknown (RTL and netlist)  PASSED
   isolation-sim: 0 of 1899 probes unknown only with the partition outputs forced  PASSED
   flat-timing:  mode          corner    setup WNS  hold WNS
                 func          slow           14.5      27.8
                 func          fast          191.9       0.3
                 func_shd_off  slow           14.5      27.8
                 func_shd_off  fast          191.9       0.3
                 shift         slow         4043.0      27.8
                 shift         fast         4503.5       0.3                         PASSED
   slvt-share: partition 0.1%, top 2.2%, block 0.5% of cells                         PASSED
   ir-rails:     rail      top %  partition %  sum 1.25x %  limit %
                 VDD_SHD   1.225        0.422        2.058      3.0
                 VDD_AON   1.362            -        1.702      3.0
                 VSS       1.390        0.440        2.287      3.0                   PASSED

Hand-off
--------

``make handoff`` wrote and checked these files in ``build/handoff/``, in
bytes:

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - ``ir_rails.txt``
     - 1,210
   * - ``riesa_tss.gds``
     - 44,865,196
   * - ``riesa_tss.lef``
     - 317,860
   * - ``riesa_tss.spef``
     - 22,172,348
   * - ``riesa_tss.upf``
     - 3,666
   * - ``riesa_tss.v``
     - 1,461,149
   * - ``riesa_tss_bumps.csv``
     - 425
   * - ``riesa_tss_bumps.png``
     - 21,814
   * - ``riesa_tss_fast.lib``
     - 1,607,180
   * - ``riesa_tss_func.sdc``
     - 793,535
   * - ``riesa_tss_func_shd_off.sdc``
     - 794,071
   * - ``riesa_tss_pg.v``
     - 1,833,902
   * - ``riesa_tss_scan.json``
     - 8,228
   * - ``riesa_tss_shift.sdc``
     - 798,715
   * - ``riesa_tss_slow.lib``
     - 1,614,128
   * - ``riesa_tss_typical.lib``
     - 1,610,228
   * - ``tss_partition.gds``
     - 26,235,616
   * - ``tss_partition.lef``
     - 73,322
   * - ``tss_partition.spef``
     - 24,375,550
   * - ``tss_partition.v``
     - 3,029,619
   * - ``tss_partition_fast.lib``
     - 1,278,938
   * - ``tss_partition_func.sdc``
     - 204,429
   * - ``tss_partition_pg.v``
     - 3,495,861
   * - ``tss_partition_shift.sdc``
     - 195,600
   * - ``tss_partition_slow.lib``
     - 1,264,246
   * - ``tss_partition_typical.lib``
     - 1,236,974

The README's figures were compared with these runs: every one in its targets
table comes from them.
