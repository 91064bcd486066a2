Riesa-TSS design review
=======================

The plan was worked through concrete cases before any design work began,
using only the requirements and the plan. The cases covered ordinary
operation, limits, errors and mode changes, area and pin counts against the
floorplan, and the timing budgets. Every fault below was shown with a
failing case, and the plan was changed as stated. No requirement was eased.
The changes that the interface specification later made to the architecture
were checked in the same way, and their cases follow in the second table.

Each row names the run or check that covers it, and its status says what
that run gave. Bench runs are named by their ``+test=`` argument, and the
sign-off bench check runs all of them on the RTL at both levels. The status
of a layout row names its run in runs/.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 14 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - Insert read the scoreboard in one cycle and wrote the successor
       pointer in the next. A commit of the tail in either cycle was missed
       by one of them, so the new quad never woke, its position chained
       behind it, the window filled and the block stopped. Two back-to-back
       quads at one position could also both read the position as free.
     - serious
     - Insert is one read-modify-write in a single cycle. A commit of the
       tail read in that cycle makes the new entry ready with no pointer
       write, and the insert's busy write wins over the commit's clear.
     - Murphi window pipeline model (doc/models.rst), ``+test=same_position``
     - passed: both models, and the sign-off bench check
   * - 2
     - At power-up the partition left reset while its clamps were still
       closed. It saw the relay's valid and the shader's and tile buffer's
       ready, inserted the same quad every cycle, and marked requests
       dispatched and beats committed that the outside never saw. The same
       held at power-down.
     - serious
     - A partition is held in reset whenever its clamps are closed. Clamps
       and partition reset come from one state in ``tss_power_ctrl`` and
       change in the same cycle.
     - ``+test=power_cycle``
     - passed in the sign-off bench check
   * - 3
     - The isolation enable was in the control domain and reset to closed,
       so a control reset alone closed the clamps of partitions carrying
       traffic, with the same lost and repeated handshakes.
     - serious
     - The run and isolation state are on ``clk`` in ``tss_power_ctrl`` and
       are reset only by ``rst_n``. ``tss_regs`` only forwards the software
       request.
     - ``+test=control_reset``
     - passed in the sign-off bench check
   * - 4
     - Valid and ready outputs came from flops with synchronous reset, so a
       transfer still completed at the first edge of a reset and was lost
       inside.
     - moderate
     - Every valid and ready output is gated by its domain's synchronized
       reset, and partition outputs by the clamp enable. Row 16 changed the
       gating to a fully synchronized assertion that closes the ports one
       edge before the logic resets.
     - ``+test=core_reset``, ``+test=control_reset``
     - passed in the sign-off bench check
   * - 5
     - The sizing rule allowed a window of up to 160 entries, but the
       descriptor RAM has 128 rows and the entry fields, decoder and select
       tree are sized for 128.
     - moderate
     - ``WINDOW_DEPTH`` is set from 96 to 128.
     - First synthesis cell count and the sizing decision, recorded in runs/
     - recorded in runs/synth_first.rst
   * - 6
     - Lockup latches were planned only from ``clk`` to ``ctl_clk`` flops. A
       chain entering the control column passes from ``ctl_clk`` to ``clk``
       flops with the whole tree skew against it.
     - moderate
     - A DLLx1 at every crossing between the two domains, in either
       direction, clocked like the flop before it.
     - Sign-off scan shift simulation through every chain on the routed
       netlist, and shift-mode hold at the fast corner
     - partition passed (routed scan shift, sign-off hold in shift); top open
   * - 7
     - ASAP7's M7 is vertical, so the top could not cross the partitions
       from east to west. The draw-state row (263 nets) and four relay buses
       did not fit the strips' M4 and M6 tracks.
     - serious
     - East-west top nets run in the strips on M4 and M6. One shared quad
       bus with a valid and a ready for each partition runs along the south
       strip. Partition quad pins are on the south edge, and the draw-state
       staging sits beside the table in the west column.
     - Top global route with no overflow (sign-off), floorplan check of
       layers and pin sides
     - passed: run route_final, floorplan check in CI
   * - 8
     - The top's utilization over all the area the plan gave it came to
       about 13%, and the column widths summed to 350 um against a 340 um
       die.
     - serious
     - The outline was recomputed at 340 by 168 um with channels of about
       4 um and no cells in them. The top's logic is placed in the columns
       and in sized strip regions, the routing-only areas are blocked, and
       utilization is measured over the rows.
     - Floorplan check of utilization for each level and of channel widths
     - passed: floorplan check in CI, run place_final
   * - 9
     - The latency table counted the descriptor read as one cycle, but its
       data arrive in the cycle after the address is sampled, so the request
       reached the port in cycle 9 and not 8.
     - moderate
     - With the single-cycle insert of row 1, the table reaches 8 cycles
       with the RAM read counted correctly.
     - ``+test=latency`` (at most 10 cycles)
     - passed: 8 cycles in the sign-off bench check
   * - 10
     - The draw-state table is read every cycle at full rate and has one
       port, so a row write from software either starved or stalled the
       quads with no stated rule.
     - moderate
     - A row write takes the port for one cycle and holds
       ``rast_quad_ready`` low, with the row staged beside the table. Row 15
       moved the write to the cycle after ready is held low.
     - ``+test=draw_state``
     - passed in the sign-off bench check
   * - 11
     - The requirements size the window for a 512-cycle round trip, but the
       ordering rule allows at most 64 quads in flight in each partition.
       The block then reaches about 0.48 quads per cycle, and one quad per
       cycle only up to a round trip of about 236 cycles.
     - moderate
     - None is possible while the ordering rule holds. The specification
       states the bound, the sustained workload uses a 200-cycle round trip
       and the 512-cycle rate is reported.
     - ``+test=workload``, ``+test=long_round_trip``
     - passed: 1000 and 483.9 quads per kcycle
   * - 12
     - One isolation enable net reached every commit clamp along the north
       strip, over 600 of them, which took about 530 ps in RVT against about
       400 ps left after the tile buffer's share of the cycle.
     - moderate
     - The clamp enable is registered again for each partition in each
       edge strip.
     - Sign-off setup at the slow corner on the clamp-enable paths
     - open: top sign-off

Interface changes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 14 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 13
     - The next tile's quads could commit before the current tile had
       completed, because partitions and positions commit in any order. The
       commit port carried no tile, so the tile buffer could write a pixel of
       the next tile into the row of the current one, or had to wait for all
       four partitions and lose the rate.
     - serious
     - Every quad carries a one-bit tile tag to ``commit<p>_tile``. The top
       reports each completed tile on the ``commit_done`` handshake, at most
       two tiles are open, and a third tile's list waits for the first
       tile's completion.
     - ``+test=tiles``
     - passed in the sign-off bench check
   * - 14
     - After a partition reset (loss of power good, a power-down with quads
       in flight, or a core reset), a shader core could still hold a request
       from before it. A new quad at the same position was then dispatched,
       and the old result returned with the same tag and was committed as
       the new quad's data.
     - serious
     - ``RUN_CLEAR`` drains every quad in the partitions before the clamps
       close. A core reset and a loss of power good set
       ``SHADER_RESET_NEEDED``, and run cannot start again until software has
       reset the shader cores and written ``SHADER_RESET_DONE``.
     - ``+test=power_cycle``, ``+test=core_reset``
     - passed in the sign-off bench check
   * - 15
     - A draw-state row write took the table's port in the cycle in which
       ``rast_quad_ready`` was low. The quad accepted in the cycle before
       was in its table read in that same cycle, so it lost its read and
       took a wrong coverage and write mask.
     - serious
     - Ready is held low for one cycle and the row is written in the next
       cycle, in which no quad is in the read stage.
     - ``+test=draw_state``
     - passed in the sign-off bench check
   * - 16
     - A reset asserted asynchronously dropped its domain's request levels
       and valid outputs at any point in the cycle. The domain that kept
       running could sample them within its setup window and act on a
       partial or metastable request.
     - serious
     - Assertion and release are both synchronized, and the ports close one
       edge before the logic resets. The clocks are related and timed
       together, and every request between the domains is a four-phase
       handshake.
     - ``+test=core_reset``, ``+test=control_reset``, sign-off
       clock-domain crossing check
     - passed: bench check, and crossings in the partition sign-off

Architecture changes after the plan review
------------------------------------------

The tile tag and the ``commit_done`` handshake, the ``RUN_CLEAR`` drain,
``SHADER_RESET_NEEDED``, synchronized reset assertion with the ports closing
first, the four-phase crossings and the relay's spare slot were worked
through in concrete cases by a reviewer who had only the requirements and
the plan, interface and integration documents, for about ten minutes. Each
failing case below was then checked against the RTL. None showed a fault in
the RTL; each showed that the documents left out what the RTL does, and the
documents now state it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 14 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 17
     - In ``DRAIN``, a quad moves from a relay register into its partition
       at an edge; if ``idle`` reaches the run state through a register,
       the next cycle sees every partition idle and every relay empty, the
       drain ends, the clamps close and the quad is lost.
     - high, as documented
     - No RTL fault: ``tss_power_ctrl`` ends the drain only after four
       quiet cycles in a row, more than the one register on ``idle``, and
       a relay's occupancy counts its spare slot, which is only ever full
       behind a full relay register. The interface now states the lag, the
       four cycles and the spare slot, and the plan describes the spare
       slot.
     - ``+test=power_cycle`` (phase ``drain_parked_quad``), ordering model
     - passed in the sign-off bench check
   * - 18
     - A draw-state row write meets a quad that waits in the table's read
       stage because the distributor cannot take it, so the write either
       takes the port (the quad reads again and gets the new row) or waits
       for a pipeline that only ``RUN`` empties.
     - high, as documented
     - No RTL fault: a quad is accepted only when the skid entries behind
       the read stage have room for it, and the cycle after the read folds
       the two masks into its descriptor, so no quad waits in the read
       stage and each reads the table once. The interface now says so.
     - ``+test=draw_state`` (phase ``row_write_stalled``)
     - passed in the sign-off bench check
   * - 19
     - ``ctl_rst_n`` alone arrives while a row write is under way; the
       staging words reset and the core writes the reset values into the
       row.
     - medium, as documented
     - No RTL fault: the table writes only if the request still stands in
       the write cycle, and the request and the staging words reset at the
       same edge, so the row gets the whole new value or stays as it was.
       The interface now states both outcomes.
     - ``+test=control_reset`` (phase ``command_at_control_reset``)
     - passed in the sign-off bench check
   * - 20
     - After a ``rst_n`` pulse of the minimum four cycles, the control
       domain may still hold a command request raised before the reset, and
       the core acts on it once out of reset, for example clearing
       ``SHADER_RESET_NEEDED``.
     - medium, as documented
     - No RTL fault: the core's port reset lasts five ``clk`` cycles,
       which span two ``ctl_clk`` edges; the first of them sees the core in
       reset with no register between and drops the request, and the core
       acts only outside its port reset. The interface now gives the edge
       order.
     - ``+test=core_reset`` (phase ``command_at_short_reset``)
     - passed in the sign-off bench check
   * - 21
     - The interface closes the shader and commit ports one edge after the
       core's own ports, while the run-state section has them follow the
       registered clamp enables, a cycle later.
     - low
     - No RTL fault: the register that opens the partitions' handshakes
       takes the core's port reset in its input, so they close after the
       third edge, as the reset section says. The run-state section now
       says so.
     - ``+test=core_reset`` (phase ``port_close_edges``)
     - passed in the sign-off bench check

1 GHz speed grade
-----------------

The grade's plan and its limits were worked through before any work on the
grade, against the requirements, the plan and the 800 MHz release's run
records, looking for faults in its budgets. Each fault was checked against
those records and the kit's Liberty, and the plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 14 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 22
     - The grade changes two figures of the requirements: the commit ports'
       812 ps and the control clock's 400 MHz. Kept at 812 ps, the commit
       ready path would keep 150 ps at 1 GHz; kept at 400 MHz, the control
       clock would no longer be related to the core clock, and every
       handshake between them would need a synchronizer.
     - serious
     - The grade is a drop-in whose neighbours run on the same clocks:
       ``ctl_clk`` stays the core clock divided by two (500 MHz), and the
       commit ports keep the tile buffer's 65% (650 ps). The integration
       notes list both as what a chip that uses the grade must provide.
     - Integration notes, 1 GHz grade; sign-off ``sdc`` and
       ``constrained`` of ``riesa_tss_1ghz``
     - passed in run ``release_1_1``: ``sdc`` (30 of 30) and
       ``constrained`` (26 of 26) of ``riesa_tss_1ghz``
   * - 23
     - The plan left 216 ps for the partition's commit ready logic by taking
       the 800 MHz grade's 96 ps from port to pin as fixed, but 42 ps of it
       was a hold buffer on the ready net. Faster flavours shorten the short
       paths behind the pin, so hold repair would pad the net further.
     - serious
     - No hold cell on the ready net between the port and the partition's
       pin, at either level; hold is padded only on the short branches
       behind the pin. The partition's budget comes from where the top's
       layout delivers the ready, with a stated margin.
     - Flat timing of the grade, setup and hold, with the cells on the net
       (runs/grade_commit_ready.rst)
     - met in both grades in run ``release_1_2``: no hold cell between
       port and pin at either level (own check ``check-ready-path``, which
       fails on a hold cell there); the ready's slack at the pins of
       partitions 0 to 3, sign-off at the top, hold at the fast corner
       +9.4, +11.8, +16.0, +2.1 ps (800 MHz) and +9.1, +10.1, +32.9,
       +30.4 ps (1 GHz), setup at the slow corner +89.3, +84.8, +80.1,
       +98.3 ps and +35.6, +34.6, +10.3, +12.3 ps; flat timing meets hold
       (+5.0 and +3.7 ps at the fast corner). In release 1.1 the 800 MHz
       grade still had hold cells there.
   * - 24
     - The plan's first grid fix, the M5 to M6 vias over the draw-state
       table, lies on neither rail's worst-pin path. Scaled by 1.25, the
       800 MHz grade's worst pins come to VDD_AON 1.70%, VSS 1.74% and
       VDD_SHD 1.54% against 1.6%.
     - serious
     - The grid is sized from the drop at the grade's currents, along each
       rail's worst-pin path: the strips' straps and the M7 and via stacks
       over the partitions first, without moving a bump.
     - Sign-off ``ir`` of ``riesa_tss_1ghz`` and the own per-rail check at
       1.25x (runs/grade_ir.rst)
     - passed in run ``release_1_1``: VDD_AON 1.40%, VDD_SHD 1.36%, VSS
       1.43% at the top; 1.75%, 2.36% and 2.48% over both levels at 1.25x
   * - 25
     - LVT as the main flavour would make every register launch about 7 ps
       earlier at the fast corner, and each scan link would lose about 9 ps
       of hold, with no bound on the hold cells that the fixed outline must
       hold.
     - serious
     - Registers stay RVT unless a report of the grade names a path that
       needs a faster one; hold cells are counted by class against a count
       set before the first full run.
     - Hold cells of the grade by class against the 800 MHz grade's
       (runs/hold_buffers.rst); placed and routed utilization of both
       levels in the README
     - counted in run ``release_1_1``: 402 at the top against 869 and a
       plan of 1,046, 666 in each partition against 480; all inside the
       outlines (partition 57.1% routed, top 60.5%)
   * - 26
     - The SLVT share's 25% stands for the package's thermal budget, but the
       grade raises the workload's power by a quarter or more in the same
       package, and no figure bounds it.
     - moderate
     - The grade reports its power per rail against the 800 MHz grade's;
       the integration notes state it and leave the package's budget for
       the grade to the integrator to confirm.
     - Sign-off ``power`` of both grades; integration notes
     - reported in run ``release_1_1``: 127.6 mW and 159.9 mW

Release 1.3
-----------

The plan for release 1.3, spare cells in the base layers and the recovery
of the room that release 1.2's closure gave away, was reviewed in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 14 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 27
     - Spare flops kept off the scan chains: the floorplan check and the
       scan shift check count every scan flop in the placed netlist and
       fail when the chains hold fewer (5,146 traced of about 5,162 in the
       partition), and a plain flop has no scan pins to stitch later.
     - serious
     - Spares are placed before scan stitching, and every spare flop is a
       scan flop on its region's chain, D tied, on the clock of its stretch
       of the chain at the top, chains balanced with them. A later change
       rewires only D and the output.
     - Floorplan and scan shift checks of both levels and grades with the
       spares counted; a bad input with one spare flop off its chain
       (``scan_shift_spare_off_chain.json`` and the floorplan check's
       ``spare`` mutation)
     - met in run ``release_1_3``: the floorplan and scan shift checks
       pass at both levels of both grades with the spares on the chains
       (the partition's 5,158 scan cells in four chains of 1,289 and 1,290,
       the top's 1,829, one lockup latch as before, run ``spares_first``);
       the bad input fails both checks with 5,157 of 5,158
   * - 28
     - Spares at 1 to 1.5% of cells add 0.45 to 0.7 points at the 1 GHz
       top, already at 55.5% placed, so it would leave the floorplan
       check's 54% within 2 band; the grid rule (one cluster per 900 um2)
       gave 3 clusters at the top and none in the north bands, where the
       clamps and their enable registers sit.
     - serious
     - Spares counted by region, at least one cluster in each top region
       and band, about 0.5 to 1% in all; their area is added before the
       rows are sized, and the top's rows may grow into routing-only space.
     - Floorplan check's utilization line of both levels and grades; spare
       list with counts per region
     - met in run ``release_1_3``: 12 clusters (120 cells, 0.7%) in the
       partition and 10 (100 cells, 0.9%) at the top, one in each region
       and band; placed utilization of the partition 53.9% and 54.3%, of the
       top 54.7% and 54.8% (800 MHz and 1 GHz)
   * - 29
     - A metal-only change is made on a rebuild, since databases and GDS are
       not committed, and nothing proved that a rebuild is the released
       base: a change of one cell, fill or tap would no longer fit the
       masks while every check passed.
     - serious
     - The release commits a digest of each level's base layers with its
       generator (``scripts/base_digest.py``, ``signoff/base/``); sign-off's
       ``rebuilt`` check holds every rebuild to it; the later change's
       ``frozen`` start is that proven rebuild.
     - Release run: ``rebuilt`` passes at every level; the digests of two
       clean builds of the release commit are equal
     - met in run ``release_1_3``: ``rebuilt`` passed at all four levels
       against the digests of run ``integration_4``, and a second clean
       build of the release commit gave the same four digests
   * - 30
     - The 800 MHz ready-pin hold margin was set from one layout's lag,
       while the lag window (12 ps within 10) let a partition land 22 ps
       late again; at that edge the pin had +2.1 ps at sign-off and -1.4 ps
       in the layout's final report, so the margin could not fall and the
       partition's setup could not come back.
     - serious
     - The lag is judged at the fast corner, its window narrowed, the clock
       tree stage fails outside it, and the input hold margin is derived
       at the window's latest edge (runs/ready_lag.rst).
     - Clock tree report of each partition's lag at both corners; ready-pin
       hold at or above the top's margin in the layout's final report and
       in sign-off, on two successive layouts
     - partly met in run ``release_1_3``: lag at both corners in the clock
       tree report; the tree stage failed as it must in run
       ``integration_3`` (1 GHz); ready hold at the pins of partitions 0 to
       3 at the fast corner, sign-off (layout's final report), +25.6, +25.6,
       +15.4, +16.3 ps (+25.9, +25.9, +15.7, +16.7) at 800 MHz and +2.4,
       +6.0, +8.3, +6.8 ps (+2.4, +6.0, +8.3, +6.8) at 1 GHz, all at or above
       the top's 2 ps margin; the release's layout and run
       ``integration_4``'s have the same base layers, so they are not two
       independent layouts, and run ``integration_3`` (800 MHz, an earlier
       window) left two pins at +1.3 and +1.4 ps; the 800 MHz partition's
       setup +33.5 ps at its routed ECO, +17.8 ps at sign-off after the
       flavour recovery (runs/ready_lag.rst)
   * - 31
     - The 1 GHz top's 201 hold cells on paths from partition pins to output
       ports went in at global route on estimated parasitics, and their
       median slack without them (54.5 ps) is twice what the miscorrelation
       explains, so fixing the routed timing alone would not remove them.
     - moderate
     - The stage that inserts each class is found first, and the aim is set
       on that stage: the layout's sessions read port budgets as sign-off
       does at every stage (runs/hold_correlation.rst).
     - Hold cells by class and by stage in the release run against 1.2's;
       flat hold stays met
     - met for its class in run ``release_1_3``: no hold cell from partition
       pins to output ports at the 1 GHz top (201 in release 1.2), flat hold
       met (+2.1 ps at 800 MHz, +1.8 ps at 1 GHz); the 1 GHz top took 571
       cells on the draw-state table's inputs instead (runs/release_1_3.rst,
       Hold cells)

Revision 2
----------

These findings concern the plan for revision 2, a metal-only change of
three functions on the released base of both grades, and were checked
against the RTL, the bench, the flow's ECO stage and release 1.3's run
records. Revision 2's bench runs are those of the patched bench, on the
patched RTL (``make bench-eco1``), and on the patched synthesis and each
changed netlist (sign-off ``gatesim`` of the revision 2 configurations).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 14 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 32
     - The row order was planned as a change of the partition alone, but
       the top finds each quad's fourth beat from ``commit<p>_row[1:0]``
       for the tile tracker, and the partition retires on the same bits. A
       one-quad tile at position 0 gives the rows 0x00, 0x40, 0x80 and
       0xC0, so no fourth beat is seen, ``commit_done_valid`` never rises
       and the replay stops at two open tiles. A quad at position 3 is
       counted four times.
     - serious
     - The order changes only at the partition's port. The partition's
       retire compare keeps reading the pixel where the queue holds it, and
       the top's fourth-beat detection moves to ``[7:6]`` as part of the
       top's edit. Those row nets are timed again.
     - ``+test=tiles``, which begins with the row order checks and
       one-quad tiles at positions 0 and 3 checking ``commit_done_valid``
       and ``QUADS_COMMITTED``, on the patched RTL (``make bench-eco1``)
       and on the changed netlists of both grades (sign-off ``gatesim``)
     - met in run ``release_1_4``: ``+test=tiles`` passes on the patched
       RTL and in sign-off ``gatesim`` on each changed netlist of both
       grades, and fails on revision 1's RTL
   * - 33
     - A new top count bit on a distant ``clk`` spare flop would become the
       qualifier that drives the run state's next value to every band's
       clamp-enable register, which has +2.9 ps of setup at the 1 GHz top
       in release 1.3. No cell may be added to buffer it, and two enable
       registers placed about 160 um from their clamps once missed setup
       by 90.1 ps (run record Clamp enable registers of the 1 GHz grade).
     - serious
     - The spare flop becomes a new lowest bit that toggles while power
       good is high, and the five existing bits step only when it is set.
       The local ``power_good_count[4]`` then still qualifies, after
       exactly 32 cycles. The patched RTL takes the same form.
     - Sign-off ``slack`` of ``riesa_tss_eco1`` and
       ``riesa_tss_1ghz_eco1``, and ``make eco1-timing`` with the run
       state's paths to the clamp-enable registers before and after (run
       record Revision 2 layout)
     - met in run ``release_1_4``: the run state's worst path keeps
       +196.1 ps at the 800 MHz top and +1.7 ps at the 1 GHz top in the
       layout's timing, and the 1 GHz top signs off at +1.8 ps (run record
       Revision 2 layout)
   * - 34
     - The bench's tile buffer model reads the row only to hold back
       ready, and four other places (reference model, invariants and two
       of the bench's checks) decode ``{position, pixel}``. A correct
       revision 2 quad at position 5 would fail the reference model, and a
       design in the old order would pass.
     - moderate
     - Every place in the patched bench that decodes a row takes the new
       order, and the reference model's row check is the one that fails on
       the old order.
     - ``make bench-eco1-rev1``, in which ``+test=row_order`` and
       ``+test=tiles`` must fail on revision 1's RTL, and the mutants of the
       changed lines (``make eco1-mutants``)
     - met: every new or changed test fails on revision 1's RTL, with the
       reference model's row check among the first lines, and all 32
       mutants of the changed lines are caught
   * - 35
     - The flow's routed ECO stage removes the fill, routes the whole design
       again and fills again, and the router moves neighbours and clock
       trunks. ``nets_rerouted`` would then exceed the edit list, and a
       moved trunk would shift a partition's clock lag against ready pins
       that keep +2.4 ps of hold at the 1 GHz top, where no hold cell may
       be added.
     - moderate
     - The edited nets are routed in a session of their own from the DEF,
       with every other net, clocks included, held as fixed special
       wiring, and their wires are spliced into the edited DEF. ``frozen``
       keeps the clock tree as well.
     - Sign-off ``frozen`` (base layers, clock tree, pins, outline, M8 and
       M9) and the goal ``nets_rerouted`` against the edit list, in all
       four revision 2 configurations (run record Revision 2 layout)
     - met in run ``release_1_4``: ``nets_rerouted`` equals the edit
       list's count at every level (8, 33, 8 and 39), and ``frozen`` keeps
       the clock tree, base layers, pins, outline, M8 and M9
   * - 36
     - A test of power good high for 31 cycles that checks only that the
       block ends in ``OFF`` passes on revision 1, which opens at 16, then
       loses power and returns to ``OFF``. It also passes on a design that
       qualifies at 31.
     - moderate
     - The 31-cycle case checks at every edge that the clamps stay closed
       and the partitions stay in reset, and reads ``STATUS`` and ``ERROR``
       back to back throughout, about every 17 cycles, so that
       ``POWER_LOST`` is seen clear and ``RUN_REQUESTED`` set (both are
       sticky). The 32-cycle case checks that the clamps are still closed
       one edge before the stated edge.
     - ``+test=power_cycle``, which runs both cases after its own steps,
       and the same cases alone as ``+test=power_good_31`` and
       ``+test=power_good_32``, which must fail on revision 1's RTL in
       ``make bench-eco1-rev1``, and the qualify-at-31 mutant (``make
       eco1-mutants``)
     - met: both cases fail on revision 1's RTL, whose clamps open during
       the first 31-cycle pulse, and the qualify-at-31 mutant is caught by
       ``+test=power_cycle``

Compact derivative
------------------

These findings concern the plan for the compact derivative, revision 2 at
the 800 MHz grade in an outline about 10% smaller (``doc/plan.rst``,
Compact derivative), and were checked against the flow's floorplan stages
and settings and the released run records.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 14 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 37
     - The partition's shape was left open, while the top outline and bump
       map assumed the width cut. The partition flow keeps the width and
       derives the height, which at 66% gives about 66 x 134 um; the top
       then stands about 155 um tall, four bump rows (150 + 16 um) no
       longer fit, and VSS, with 13 of its 16 bumps in the outer rows,
       would carry 181 mA on 6 to 9 bumps against a budget sized for 11 to
       15 mA a bump, where the top's VSS already reads 1.39% of 1.6%.
     - serious
     - The partition keeps the released height and gives up width (59.184
       x 149.58 um); its floorplan stage derives the width at the fixed
       height; overflow west of the staging stack is met inside the
       partition, never by a taller outline.
     - Global route overflow at the first compact partition placement,
       west of the staging stack (``make GRADE=compact
       partition-congestion``); the bump map with four rows; sign-off
       ``ir`` of ``riesa_tss_compact`` and ``check-ir-rails`` at 1.25 times
     - met in runs ``compact_2`` and ``release_1_5``: the partition is 59.184 x
       149.58 um; its first route overflowed by 341 tracks (209 west of the
       staging stack), its full route ends with none; four bump rows fit the
       top at 169.83 um, and the drop at 1.25 times reads VDD_SHD 2.082%,
       VDD_AON 1.271% and VSS 2.256% of 3%
   * - 38
     - A 10 ps floor on the flavour recovery produces no setup: the routed
       ECO repairs only to its 2 ps (top) and 5 ps (partition) margins, and
       the recovery keeps a worse slack where it was, so a compact level
       could sign off at +4 ps with no room for a later metal change.
     - moderate
     - The compact's routed timing ECO repairs setup to 10 ps at both
       levels, and the recovery stops there: every repair from the tree
       on and the recovery's floor take the level's margin plus a 10 ps
       reserve (15 ps in the partition, 12 ps at the top).
     - The layout's report after the routed ECO and sign-off ``slack`` of
       at least +10 ps at both compact levels
     - met in runs ``compact_2`` and ``release_1_5``: after the routed ECO and
       the recovery the layout reads +17.0 ps in the partition and +16.5 ps at
       the top, and sign-off +18.5 and +16.6 ps
   * - 39
     - Both levels are laid out again, so the ready pins' hold plus lag (as
       low as 1.6 ps in one released integration build, moving by up to 13
       ps between builds) and the top tree's partition lag (-25 to +1.3 ps)
       are new; a partition that lands past the window stops the clock
       tree stage, no buffer brings it earlier, and moving its clock pin up
       the tree did not converge in the released work.
     - moderate
     - The compact partition's hold plus lag is estimated from its own
       views on the top's placement before the top's first tree, and the
       window set from it with the 3.7 ps estimate-to-routed allowance
       (``make GRADE=compact ready-lag-estimate``, which fails on a window
       past it); the fallback, an input hold margin on the ready branches
       inside the partition (5.9 ps for 23.2 ps of setup at 800 MHz), is
       stated in advance.
     - The partition lag table and ready pin hold on two compact top
       layouts with different base layers
     - met in runs ``compact_1`` and ``release_1_5`` (equal to ``compact_2``):
       the window is -21 to +3 ps, the routed fast lags are -14.1 to -17.0 ps,
       and the ready pins keep hold plus lag of 8.0 to 13.9 ps with no hold
       cell; the fallback was not needed
   * - 40
     - The compact's 66% collides with the 54% target and 56% ceiling that
       the released levels share in the flow's common settings, which size
       the released partition's queue band and the top's rows, and the
       floorplan check holds 54 within 2. Setting 66% there moves the
       released base layers, so ``rebuilt`` fails at all four released
       levels and revision 2's ``frozen`` start moves; leaving it stops the
       compact partition at the 56% ceiling, about 163 um tall.
     - moderate
     - The compact's target, ceiling, outlines, bump file and check target
       stand in a settings file of its own (``flow/grades/compact.tcl``)
       over the 800 MHz grade's; the shared settings are not edited.
     - ``rebuilt`` and ``frozen`` at the eight released configurations in
       the release run; ``check-floorplan`` on both compact levels at 66%
     - met in run ``release_1_5``: ``rebuilt`` passed at all eight released
       configurations and ``frozen`` at revision 2's four, on the first
       pass and under ``--release``; ``check-floorplan`` read 66.3% and
       66.6% on the compact levels
