Isolation simulation without a free-run subtraction
===================================================

The requirement is that a four-state gate-level simulation with every
partition output forced unknown under isolation leaves no top flop or
output unknown. Up to release 1.5 the isolation check ran the top twice
from one known random start, with the partition outputs free and forced,
and failed only on a probe that was unknown in the forced run and known in
the free one. On the 800 MHz placed netlist 57 probes were unknown in both
runs, so a leak into them could not have been seen, and the README's
"0 of 1,909 probes unknown" was the count after the subtraction.

Cause and fix
-------------

The 57 probes are 14 bits of the distributor register and 43 bits of its
skid entries. They take the draw-state row of each quad, and the bench
never wrote the table, so every quad read a word that the SRAM model holds
unknown. The bench now writes all 64 rows through the register port
(``DRAW_STATE_WORD0`` with a random value, then ``DRAW_STATE_COMMIT``)
before any quad is offered, and the check fails on any probe unknown in
any cycle of the forcing. The free run is kept as a diagnosis.

The top's three SRAMs were unknown in both runs too once the rows were
written, on the synthesized netlist: their model gives unknown read data
after an edge without a read. Their probes now count unknown read data only
after an edge whose chip enable was one or unknown, and count an unknown
chip enable, address or write enable (in a read or write) or write data (in
a write) at each edge.

Results
-------

Run ``isolation_1`` rebuilt every configuration's layouts from commit
``a9b2fed`` (the layout's pinned 8 threads, base-layer digests equal to the
committed ones at all six levels) and ran ``scripts/isolation_sim.py`` on
the routed netlists of both levels. Each run watches every top register,
latch, clock gate and SRAM (1,862, and 1,863 at the compact) and the 47 top
outputs, and forces the 48 output ports of each partition for 512 cycles.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Probes
     - Unknown, outputs forced
     - Unknown, outputs free
     - Verdict
   * - 800 MHz, revision 1
     - 1,909
     - 0
     - 0
     - passed
   * - 800 MHz, revision 2
     - 1,909
     - 0
     - 0
     - passed
   * - 1 GHz, revision 1
     - 1,909
     - 0
     - 0
     - passed
   * - 1 GHz, revision 2
     - 1,909
     - 0
     - 0
     - passed
   * - Compact
     - 1,910
     - 0
     - 0
     - passed

The check's bad inputs, on the 800 MHz revision 1 netlists::

   clamps forced open     514 of 1909 probes unknown with the partition outputs forced, 422 of them also in the free run
   table left unwritten    57 of 1909 probes unknown with the partition outputs forced, 57 of them also in the free run
   table enable unknown    54 of 1909 probes unknown with the partition outputs forced, 54 of them also in the free run

With the clamps forced open the subtraction would have reported 92 probes
and missed the other 422.

Not checked
-----------

During the forcing the top's SRAMs are idle. The bin buffer has filled, the
replay waits for tiles that the closed partitions never finish, and the
distributor holds its quads. A monitor bound into the bench for one run
counted no enabled edge at any of the three SRAMs in the 512 forced cycles,
so their probes watch them only while they stand still. The way into the
closed state (a drain, a power-down, a loss of power good while running)
is run by the testbench, not with the outputs forced.
