Release 1.5
===========

The release run ``release_1_5`` built every grade and revision and the
compact derivative, and their hand-off, from a clean checkout of commit
``2d3c648``, with ``build/`` a new empty folder. One driver ran, with no
step by hand between its steps:

1. ``make signoff SIGNOFF_FLAGS=--record``, ``make GRADE=1ghz signoff
   SIGNOFF_FLAGS=--record`` and ``make GRADE=compact signoff
   SIGNOFF_FLAGS=--record`` side by side (four threads each for synthesis,
   sign-off and the checks, the layout's pinned eight), from 15:47 UTC;
2. ``make handoff`` once, which writes the compact's views as well;
3. ``make GRADE=compact hold-cells partition-congestion ready-pins`` for
   the compact's record, beside
4. ``signoff run signoff/<config>.toml --release -j 3`` on all ten
   configurations, each into an output folder of its own: revision 1's
   four, then revision 2's four, then the compact's two.

Each grade's ``make signoff`` rebuilt release 1.3, signed off both of its
levels, applied revision 2's edit lists to that rebuild, signed off both
changed levels, and ran every own check on both revisions. The compact's
``make signoff`` built revision 2 in the compact outline, signed off both
levels and ran every own check on them.

What changed since release 1.4
------------------------------

- The compact derivative (``doc/plan.rst``, Compact derivative;
  ``runs/compact.rst``): revision 2 at 800 MHz in an outline of 52,457 um2
  at the top and 8,852.7 um2 a partition, from a settings file of its own
  over the 800 MHz grade's, with its own configurations, limits, bump map,
  base-layer digests and hand-off folder.
- The partition's floorplan stage can derive the width at a fixed height;
  the released levels keep their fixed width.
- The top's grid step can pull back strap ends that stand too near another
  net's straps on the same track; only the compact sets it.
- The spare list can carry each spare's ``dont_touch`` mark, and its check
  holds the marks; only the compact's list carries them.
- ``make hold-cells`` counts each routed level's hold cells by class and by
  stage.
- The specification writes as a rule of its own that a core reset restarts
  the power-good count.

Sign-off, first pass
--------------------

.. code-block:: text

   SIGNOFF PASS tss_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS riesa_tss: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS tss_partition_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS riesa_tss_eco1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS tss_partition_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS riesa_tss_1ghz: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS tss_partition_1ghz_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS riesa_tss_1ghz_eco1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS tss_partition_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS riesa_tss_compact: 30 passed; not applicable: frozen, antenna, faults, record

All three ``make signoff`` ended with status 0: the compact at 16:33 UTC,
800 MHz at 17:12 and 1 GHz at 17:15, from 15:47. Every own check passed on
both revisions of both grades and on the compact: scan shift through all
20 chains at each top, reset, isolation, flat timing, SLVT share, drop per
rail at 1.25 times, the ready path and the floorplan (66.3% and 66.6% on
the compact levels). ``rebuilt`` passed at all ten configurations, so the
released levels and revision 2 kept release 1.3's base layers and the
compact its committed digests; revision 2's ``frozen`` passed at its four
configurations. The eight released configurations recorded the same
figures as in release 1.4 (``runs/signoff.csv`` unchanged in their rows),
and the compact's two added theirs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tss_partition_compact``
     - ``riesa_tss_compact``
   * - Setup slack, every mode and corner
     - +18.5 ps
     - +16.6 ps, ``u_core_reset_sync.logic_stage`` to
       ``u_clamp_south2.port_open``
   * - Hold slack, every mode and corner
     - +2.1 ps
     - +2.7 ps
   * - Flat timing, setup and hold
     - \-
     - +16.6, +2.1 ps
   * - Drop at 1.0 times
     - VDD 0.48%, VSS 0.46%
     - VDD_AON 1.02%, VDD_SHD 1.19%, VSS 1.34%
   * - Power at the workload
     - 26.6 mW
     - 128.0 mW
   * - Die area
     - 8,852.7 um2 (at most 8,900)
     - 52,457 um2 (at most 52,500)


Hand-off and release bars
-------------------------

``make handoff`` wrote and checked 28 files into each of
``build/handoff/``, ``build/handoff/eco1/``, ``build/1ghz/handoff/``,
``build/1ghz/handoff/eco1/`` and ``build/compact/handoff/`` from 17:15 to
17:35 UTC. The compact's views name its outline (partition 59.184 x
149.580 um, 455 signal pins, supplies on M6; top 308.880 x 169.830 um,
1,855 signal pins, supplies on M9), its scan description (20 chains, 1,830
top flops and 4 x 5,158 partition flops), its bump map and the drop per
rail from its own sign-off (VDD_SHD 2.082%, VDD_AON 1.271% and VSS 2.256% at
1.25 times). Its spare lists carry the ``dont_touch`` column, and their
check held the 120 and 100 spares to it. The released views were written
from the same layouts as in release 1.4.

All ten configurations then passed the release bars on the same builds,
with ``signoff run signoff/<config>.toml --release -j 3 --out
build/signoff_release/<config>``, revision 1's four from 17:35 to 17:57
UTC, revision 2's four from 17:57 to 18:19 and the compact's two from
18:19 to 18:37:

.. code-block:: text

   SIGNOFF PASS tss_partition: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS riesa_tss: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS tss_partition_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS riesa_tss_1ghz: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS tss_partition_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS riesa_tss_eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS tss_partition_1ghz_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS riesa_tss_1ghz_eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS tss_partition_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS riesa_tss_compact: 31 passed; not applicable: frozen, antenna, faults

There ``record`` passed against the figures that the first pass wrote to
``runs/signoff.csv``, which now holds a row set for each of the ten
configurations, and ``rebuilt`` passed again at every level.

What failed or went unchecked
-----------------------------

- DRC ran on sampled windows of each die, as in release 1.3: 36 of 90 at
  the compact partition and 106 of 527 at the compact top.
- Timing and power through the SRAMs rest on their typical-only views, and
  the drop on the specification's estimated SRAM power, as in every
  release.
- ``u_partition2`` of the compact top landed at -21.0 ps in the tree, on
  the lag window's early edge. An earlier partition raises its ready pin's
  hold and takes from that pin's setup, which keeps +63.3 ps flat.
- The compact partition takes 578 hold cells against the 800 MHz
  partition's 286, 262 of them on the staging SRAMs' write-data pins; the
  cause is measured only in part (``runs/compact.rst``, Hold cells).
- The compact derivative is built at 800 MHz only; no 1 GHz compact was
  asked for or built.
- ``make handoff-bad-inputs`` is not part of the release run. It ran on
  the release run's views afterwards, and each of its 14 checks failed on
  its bad input as it must, the compact spare list with a logic spare's
  ``dont_touch`` mark dropped among them.
- The open items of release 1.4 stay open in its revisions: the 1 GHz
  top's hold cells on the draw-state table's inputs and revision 2's +1.8
  ps of setup at the 1 GHz top.
