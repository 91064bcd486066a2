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

A probe bound into the bench then counted no enabled edge at any top SRAM
in the 512 forced cycles. The random register traffic almost never wrote a
row, since its addresses and data were drawn from all 4,096 and 2^32
values. Register accesses now go to a mapped address three times in four,
half of the writes carry data without reserved bits, and the bench itself
rewrites one row every 128 cycles of the forcing. The script reports each
top SRAM's enabled edges during the forcing and fails when there are none.

Results
-------

Run ``isolation_1`` rebuilt every configuration's layouts from commit
``a9b2fed`` (the layout's pinned 8 threads, base-layer digests equal to the
committed ones at all six levels) and ran ``scripts/isolation_sim.py`` of
commit ``350ce41`` on the routed netlists of both levels (``make
check-isolation-sim`` for each grade, and the script with revision 2's
build folders as ``make checks-eco1`` runs it). Each run watches every top register,
latch, clock gate and SRAM (1,862, and 1,863 at the compact) and the 47 top
outputs, and forces the 48 output ports of each partition for 512 cycles.
In every configuration the bench rewrote 4 rows during the forcing, every
register write of its own ended with ``OKAY``, and the draw-state table had
6 enabled edges during the forcing.

The 800 MHz revision 1 run printed::

   isolation-sim: 1862 top registers, latches, clock gates and SRAMs and 47 output ports watched, 48 partition output ports to force
   isolation-sim: forced: enabled edges during the forcing by SRAM: u_bin_buffer.g_bank[0].u_bank.u_ram 0, u_bin_buffer.g_bank[1].u_bank.u_ram 0, u_draw_state.u_table.u_ram 6
   isolation-sim: forced: 512 cycles, at most 0 probes unknown in a cycle, 6 edges with a top SRAM enabled
   isolation-sim: 0 of 1909 probes unknown with the partition outputs forced, 0 of them also in the free run; 0 unknown in the free run
   isolation-sim: PASSED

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

   clamps forced open     547 of 1909 probes unknown with the partition outputs forced, 422 of them also in the free run
   table left unwritten    50 of 1909 probes unknown with the partition outputs forced, 50 of them also in the free run
   table enable unknown    44 of 1909 probes unknown with the partition outputs forced, 44 of them also in the free run
                          FAIL: forced: no top SRAM was enabled during the forcing

With the clamps forced open the subtraction would have reported 125 probes
and missed the other 422.

Not checked
-----------

The bin buffer's two banks had no enabled edge during the forcing in any
configuration. The replay starts a list only while fewer than two tiles are
open, and the closed partitions complete no tile, so both banks fill and
``bin_ready`` stays low. Their probes watch them only while they stand
still. The distributor also holds its quads through the forcing, because
run is never requested. The way into the closed state (a drain, a
power-down, a loss of power good while running) is run by the testbench,
not with the outputs forced.
