Revision 2 layout
=================

Revision 2 changes three functions of both grades in metal alone (the
plan's section Revision 2). The release run ``release_1_4`` built it from a
clean checkout with an empty build folder: each grade's ``make signoff``
rebuilt release 1.3, which ``rebuilt`` held to the committed digests, and
then applied each level's edit list to that rebuild, the partition first
and the top over the changed partition's views (``make finish-eco1``). The
figures below are from that run's build, read with ``make eco1-timing`` and
``scripts/eco_record.py`` after it, and from the sign-off figures it
recorded.

Edits
-----

The partition's change is the same at both grades. Its output buffer of
``commit_row[j]`` takes queue bit (j + 2) mod 8 in place of bit j, a rewire
of eight buffer inputs, so the port gives ``{pixel, position}`` and the
queue and its retire compare keep ``{position, pixel}``.

.. include:: ../eco/eco1_tss_partition.edits
   :literal:
   :start-line: 6

At each top the power-good count takes the south band 0 spare flop as its
new lowest bit, with a NAND2 and an inverter of the same cluster for its
next state and a NOR2 for the count's step. The step gates the carry into
bits 0 and 1, and bit 4's carry is taken from the gated carry out of bit 0,
so ``power_good_count[4]`` keeps its place and its loads. The tile
tracker's four fourth-beat gates move their inputs from row bits 1:0 to
bits 7:6. The ``ID`` change takes two gates at 800 MHz and five at 1 GHz.

.. include:: ../eco/eco1_riesa_tss.edits
   :literal:
   :start-line: 6

At 1 GHz bit 0 of the read data takes a NAND2 and an AOI21 of south band 0,
and bit 1 enters through its hold term on a NAND2, an inverter and an OAI21
of the west column, because its load path had no room for a spare gate.

.. include:: ../eco/eco1_riesa_tss_1ghz.edits
   :literal:
   :start-line: 6

.. include:: eco1_tables.rst

Every edited net was routed in a router session of its own, with every
other net held, and spliced into the edited DEF. The router reported no
violation at any level, and the splice check found every other net's
wiring identical to the edited DEF's (12,761 of 12,761 nets at the 800 MHz
top). The nets that sign-off's ``frozen`` counts as rerouted are exactly
the edit list's nets at each level. No wire of the change lies on M8 or
M9, and the change's masks are the metal and via layers in the table.

Timing
------

The partitions' slack does not move: the eight rewired nets are port
paths with more than 160 ps of setup and 30 ps of hold.

At the 800 MHz top the run state's paths to the clamp-enable registers
lose 36 ps. The net that carries power good to the count (``_2958_``, an
AND2 with eight loads) gains the south band 0 NAND2's input and its wire,
its slew reaches 148 ps, and the worst of those paths now runs through it.
It keeps 196 ps. The top's worst setup is on other paths and does not move
in sign-off (+53.8 to +54.0 ps).

At the 1 GHz top the change was placed to spare those paths: the phase
flop and its gates lie in south band 0 beside the power control, and the
worst run state path, to ``u_clamp_north3.port_open``, loses 1.2 ps, from
+2.9 to +1.7 ps in the layout's timing and to +1.8 ps in sign-off. That
path is the top's worst in both revisions. The commit ready pins keep their
hold (+3.0 ps at partition 0, +2.4 ps in release 1.3), and their setup falls
by up to 3.1 ps as the partition's rewired row outputs run beside its ready
input. The flat timing check of both levels reads the same: setup +1.8 ps
and hold +2.2 ps at 1 GHz (+2.9 and +1.8 ps in release 1.3), and +17.8 and
+2.1 ps at 800 MHz, as before.

Sign-off
--------

All four changed levels gave ``SIGNOFF PASS`` in the release run's first
pass and again under ``--release`` (``runs/release_1_4.rst``). From the
1 GHz top's report:

.. code-block:: text

   SIGNOFF PASS riesa_tss_1ghz_eco1: 31 passed; not applicable: antenna, faults, record
   frozen base_layers pass 0 changes
   frozen clock_tree pass 0 changes
   frozen pins pass 0 changes
   frozen outline pass 0 changes
   frozen layer/M8 pass 0 changes
   frozen layer/M9 pass 0 changes
   goals cells_added pass 0 (at most 0)
   goals cells_removed pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals cells_resized pass 0 (at most 0)
   goals nets_rerouted pass 39 (at most 39)
   rebuilt signoff/base/riesa_tss_1ghz.digest pass equals build/1ghz/eco1/riesa_tss/final/riesa_tss.digest

Equivalence compared each changed layout with the synthesis of the patched
RTL, and ``gatesim`` ran the patched bench on that synthesis and on each
changed netlist, at every level.

What was not checked
--------------------

- The change's timing was repaired by no cell and no stage. The 1 GHz top
  signs off its run state paths with less setup than release 1.3.
- The used spares are read back from the DEF, so the hand-off's spare list
  of revision 2 does not show whether the free spares keep their
  ``dont_touch`` mark for a later change.
- The edit stage has no form for a cell left without loads; revision 2
  leaves none.
