Release 1.4
===========

The release run ``release_1_4`` built both revisions of both grades and
their hand-off from a clean checkout of commit ``6216e76``, with ``build/``
a new empty folder: ``make signoff SIGNOFF_FLAGS=--record`` and ``make
GRADE=1ghz signoff SIGNOFF_FLAGS=--record`` side by side (four threads each
for sign-off and the checks, the layout's pinned eight), then ``make
handoff`` once, then ``signoff run signoff/<config>.toml --release -j 3``
on all eight configurations, four at a time, each into an output folder of
its own. No step ran by hand between them. Each grade's ``make signoff``
rebuilt release 1.3, signed off both of its levels, applied revision 2's
edit lists to that rebuild and signed off both changed levels, and then
ran every own check on both revisions.

What changed since release 1.3
------------------------------

- Revision 2, a metal-only change of three functions on the released base
  of both grades (``runs/eco1.rst``, the plan's section Revision 2): the
  power-good qualification takes 32 cycles, ``ID`` reads 0x7553_0002, and
  ``commit_row`` is ``{pixel, position}``.
- The patch in ``eco/`` carries the RTL and the bench. CI runs the patched
  bench on the patched RTL at both grades, the same bench on revision 1's
  RTL, where each new or changed test must fail, and the mutants of the
  changed lines.
- The top's floorplan now waits for the partition's final abstract by a
  rule of its own. A first clean build of revision 2 alone stopped there,
  since only ``make finish`` had built the partition's final DEF before the
  top.
- The floorplan check reads a routed layout with its fill left out and
  reports the placement's utilization target as skipped there, with its
  reason.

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

Both grades' ``make signoff`` ended with status 0 (800 MHz at 04:22 UTC,
1 GHz at 04:29 UTC, from 02:57). Every own check passed on both revisions
of both grades: scan shift through all 20 chains at each top, the one with
the used spare flop among them, reset, isolation, flat timing, SLVT share,
drop per rail, the ready path and the floorplan. Revision 2's ``frozen``
passed at every level with base layers, clock tree, pins and outline kept
and M8 and M9 untouched, and its goals with no cell added, removed, moved
or resized and ``nets_rerouted`` at the edit list's count.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tss_partition`` (``_eco1``)
     - ``riesa_tss`` (``_eco1``)
     - ``tss_partition_1ghz`` (``_eco1``)
     - ``riesa_tss_1ghz`` (``_eco1``)
   * - Setup slack, every mode and corner
     - +17.8 ps (+17.8)
     - +53.8 ps (+54.0)
     - +6.0 ps (+6.0)
     - +2.9 ps (+1.8)
   * - Hold slack, every mode and corner
     - +2.1 ps (+2.1)
     - +2.1 ps (+2.1)
     - +2.2 ps (+2.2)
     - +1.8 ps (+2.3)
   * - Flat timing, setup and hold
     - \-
     - +17.8, +2.1 ps (+17.8, +2.1)
     - \-
     - +2.9, +1.8 ps (+1.8, +2.2)
   * - Power at the workload
     - 26.5 mW (26.5)
     - 127.5 mW (127.5)
     - 33.2 mW (33.2)
     - 159.8 mW (159.8)

Revision 1's figures equal release 1.3's. Revision 2 costs the 1 GHz top
1.1 ps of setup on the run state's path to ``u_clamp_north3.port_open``,
its worst path in both revisions, and gains it 0.5 ps of hold. The other
levels move by 0.2 ps or less.

Hand-off and release bars
-------------------------

``make handoff`` wrote and checked 28 files into each of
``build/handoff/``, ``build/handoff/eco1/``, ``build/1ghz/handoff/`` and
``build/1ghz/handoff/eco1/`` from 04:29 to 04:43 UTC. Revision 2's spare
lists carry the ``used`` column, and their check held the 7 used spares of
the 800 MHz top and the 9 of the 1 GHz top to the netlist and every free
spare to its tie net.

All eight configurations then passed the release bars on the same builds,
with ``signoff run signoff/<config>.toml --release -j 3``, revision 1's
four from 04:43 to 05:05 UTC and revision 2's four from 05:05 to 05:29
UTC:

.. code-block:: text

   SIGNOFF PASS tss_partition: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS riesa_tss: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS tss_partition_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS riesa_tss_1ghz: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS tss_partition_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS riesa_tss_eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS tss_partition_1ghz_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS riesa_tss_1ghz_eco1: 32 passed; not applicable: antenna, faults

There ``record`` passed against the figures that the first pass wrote to
``runs/signoff.csv``, which now holds a row set for each of the eight
configurations, and ``rebuilt`` passed again at every level.

Base layers
-----------

Every level of both revisions passed ``rebuilt`` against the digests that
release 1.3 committed (``signoff/base/``), so revision 2's changed layouts
keep release 1.3's base layers at all four levels, as revision 1's
rebuild does.

Revision 2's bench and mutants
------------------------------

On revision 1's RTL every new or changed test of the patched bench fails
(``make bench-eco1-rev1``, 8 of 8 at each grade). The first error of each
is the ``ID`` read (0x7553_0001 where 0x7553_0002 is expected), which every
test makes at start-up. The report gives each checker's first line beyond
it:

.. list-table::
   :header-rows: 1

   * - Test
     - First line of its other checkers on revision 1's RTL
   * - ``registers``, ``same_position``, ``tiles``, ``row_order``
     - the invariants' and the reference model's row checks, for example
       ``commit3 row cc: expected pixel 0 of position 12 next``
   * - ``power_cycle``, ``draw_state``
     - the reference model's row or beat check, before the power steps
   * - ``power_good_31``, ``power_good_32``
     - ``partition 0 data not clamped`` during the first short pulse,
       where revision 1's 16-cycle count opens the clamps

``make eco1-mutants`` caught all 32 mutants of the changed RTL lines with
the sign-off runs alone: 11 of the power-good count by ``power_cycle``, 6
of ``ID`` by ``registers`` and 15 of the row order and the fourth beat by
``tiles``. With ``--check`` an equivalent mutant survives and the script
fails, as it must.

What failed or went unchecked
-----------------------------

- The bench reads ``POWER_LOST`` and ``RUN_REQUESTED`` over AXI about
  every 17 cycles during the 31-cycle pulses. Both are sticky, so a change
  between reads shows at the next read.
- The merged power cases rely on a core reset starting the power-good
  count again, which follows from the core domain's reset but is not
  written as a rule of its own.
- DRC ran on sampled windows of each die, as in release 1.3.
