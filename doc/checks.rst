Riesa-TSS own sign-off checks
=============================

The sign-off command judges each level on its own: its bench, equivalence,
timing with the hardened partition as a Liberty view, layout, power grid and
static IR drop. The scripts described here cover the rest of the
specification's sign-off targets: the scan chains, the four-state behaviour
after reset and under isolation, timing across both levels at once, the SLVT
share and the IR drop of each rail over both levels. They live in
``scripts/``, print their progress as they run and exit with a non-zero
status on any failure. A check that cannot run (a missing netlist, DEF,
report or figure, or a simulation that ends early) fails.

Every script writes its scratch files under ``build/checks/``. Netlists and
estimated parasitics of a placed or routed level are written there from the
level's DEF by ``scripts/def_views.tcl`` in OpenROAD, so that each check reads
the layout as it is. The simulations run on the simulator through the runner
that ``GATESIM_RUN`` names (``tools/gatesim.sh`` by default), with the kit's
cell models. The kit ships these models for RVT only, so a run-time copy in
``build/checks/cells/`` carries them under the LVT and SLVT names too, and
gives every flop and latch output 10 ps of delay so that a register behind a
clock buffer or a clock gate cannot take the new value of a register that
shares its edge.

The same checks run on the 1 GHz grade with ``make GRADE=1ghz`` and the
target, or the ``-1ghz`` target: they read that grade's layouts from
``build/1ghz/``, its constraints from ``constraints/<level>_1ghz/`` and its
sign-off runs from ``build/signoff/<level>_1ghz/``, and write their scratch
files under ``build/1ghz/checks/``. The gate-level simulations take no
timing, so they run at the same clock in both grades.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Reads
   * - Scan shift
     - ``scripts/scan_shift.py --stage placed`` (or ``routed``)
     - ``build/<level>/place/4_detail_place.def`` or
       ``build/<level>/final/<level>.def`` of both levels
   * - Reset
     - ``scripts/reset_sim.py``
     - the RTL of ``designs/riesa_tss.json``, and
       ``build/<level>/synth/<level>.v`` of both levels
   * - Isolation
     - ``scripts/isolation_sim.py``
     - the latest netlist of each level: routed, else placed, else
       synthesized (``--stage`` picks one)
   * - Flat timing
     - ``scripts/flat_timing.py``
     - both levels' netlists and parasitics, the top's constraints
   * - SLVT share
     - ``scripts/slvt_share.py``
     - the latest DEF of each level
   * - IR per rail
     - ``scripts/ir_rails.py``
     - ``build/signoff/<level>/report.json`` of both levels
   * - Commit ready path
     - ``scripts/ready_path_cells.py build`` (or ``build/1ghz``)
     - ``build/<level>/final/<level>.v`` of both levels

Each script takes ``--help``. The ``--edit``, ``--extra-sdc``, ``--def``,
``--report``, ``--top-netlist`` and ``--partition-netlist`` options take
the bad inputs kept in ``tests/cases/``, with which each check was seen to
fail (see the last section).

Scan shift
----------

The bench ``scripts/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode``
high, drives one shift clock into every clock port and leaves the functional
inputs open. At the partition it shifts the four chains on ``scan_in[3:0]``,
and at the top all 20 chains: chains 0 to 3 through the top's own cells and
chain 4+4p+i through chain i of partition p and its clamp. A random bit
enters every chain on every cycle, and every cell starts unknown.

A chain's length is the number of shifts before its scan output first shows
a known value. From then on, every output bit must equal the bit shifted in
that many cycles earlier, inverted once for every SDFH cell, since those
cells drive only QN. Lockup latches add no cycle. The script then requires
that:

* every chain gives a known bit and no wrong bit, with at least 256 bits
  compared;
* the chains of each netlist hold exactly its scan cells (the top's four
  chains the top's SDFH cells, and each partition's four chains the
  partition's), the spare flops among them;
* the chains of each netlist differ in length by at most three cells, since
  the stitcher keeps each synchronizer's stages in one chain;
* the chip enable (``ce_in``) of every SRAM instance found in the
  netlists is low and never changes from before the first rising edge to
  the end of the shift, so that no SRAM is read or written while
  ``scan_en`` is high, and a netlist with no SRAM fails.

On the final layouts of 2026-12-20, ``scripts/scan_shift.py --stage routed``
watched the chip and write enables (``we_in``) of 3 SRAMs at the partition
and 15 at the top through 5658 shift cycles, and every chip enable stayed
low while the write enables were high or unknown at up to 2225 of 5659
samples.

The run covers shift alone. Capture, shift timing and the lockup latches'
hold margin are left to timing sign-off, and the chain order is not compared
with the stitcher's report.

Reset
-----

The bench ``scripts/reset_sim_tb.sv`` starts the top in four states with
every register unknown, asserts ``rst_n`` and ``ctl_rst_n`` together for 16
core cycles with ``shd_power_good`` low, releases both between clock edges
and raises power good eight cycles later. Every valid and ready input is
held low and every data input is left unknown. From the eighth core cycle
(the fourth edge of ``ctl_clk``) to cycle 96, the control outputs in the
table below must be known in the middle of every core cycle.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outputs
   * - Bin stream and rasterizer
     - ``bin_ready``, ``rast_cmd_valid``, ``rast_quad_ready``
   * - Shader ports, from the partitions through their clamps
     - ``shader<p>_req_valid``, ``shader<p>_rsp_ready``
   * - Commit ports and tile handshake
     - ``commit<p>_valid``, ``commit_done_valid``
   * - AXI4-Lite
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid``

The check runs on the RTL and on the synthesized netlists of both levels.
The RTL carries no assertions, so the runs judge the outputs alone. Data
outputs are not judged, and
each reset alone is left to the testbench.

Isolation
---------

The bench ``scripts/isolation_sim_tb.sv`` runs the gate-level top with the
partitions' netlists. It releases both resets, never writes the ``CONTROL``
register, so that run is never requested and the clamps stay closed, and
holds ``test_mode`` and ``scan_en`` low. Every cell starts from a known
random state (seed 7). The bench first writes every row of the draw-state
table through the register port (``DRAW_STATE_WORD0`` from a random value,
then ``DRAW_STATE_COMMIT``), with no quad offered. From then on every other
input takes a random known value on every cycle, and ``shd_power_good``
changes now and then. Register accesses go to a mapped address three times
in four, and half of the writes carry data without reserved bits. Sixteen
cycles after the last row write, every output port of the four partitions
is forced unknown for 512 cycles. Every 128 cycles of the forcing the bench
takes the register port back, lets the slave finish and answer what it
holds, and rewrites one row.

The script writes a probe module that watches every top register, latch,
clock gate and SRAM and every top output port, in the middle of each cycle
of the forcing. The check fails on any probe that is unknown in any of
those cycles. An SRAM's read data is defined only after an edge that reads,
because the macro's model gives unknown data after an edge without a read.
Its probe therefore counts unknown read data after an edge whose chip
enable was one or unknown, and it also counts, at each edge, an unknown
chip enable, an unknown address or write enable in a read or write, and
unknown write data in a write. A register that takes the read data is
watched as a register. The bench also fails if a forced output is ever
known, if a partition leaves reset during the forcing, if one of its own
row writes ends with any response but ``OKAY``, or if no top SRAM is
enabled during the forcing.

The same run is made first with the partition outputs free. It is a
diagnosis only: the script reports how many of the probes that are unknown
with the outputs forced are unknown without them too. The table is written
because the SRAM model gives unknown read data for a word that was never
written. Without the writes (``--no-table-writes``), 50 probes are unknown
in both runs on the routed 800 MHz netlists: the table itself, 14 bits of
the distributor register and 35 of its skid entries, which take the
draw-state row of each quad. The measured figures of every configuration
are in the README's target tables and in ``runs/isolation.rst``.

The run leaves out the way into the closed state: a power-down from ``RUN``
through ``DRAIN``, and a loss of power good while running, are covered by
the testbench but not with the outputs forced. The bin buffer's two banks
are idle through the forcing. The replay starts a list only while fewer
than two tiles are open, and the closed partitions complete no tile, so
both banks fill and ``bin_ready`` stays low. The script reports the
enabled edges of each top SRAM during the forcing: on the routed netlists
of every configuration (run ``isolation_1``) the draw-state table had 6 and
each bank none, so the banks' probes watch them only while they stand
still.

Flat timing
-----------

``scripts/flat_timing.py`` times the top's netlist and the partition's
netlist linked as one design in OpenSTA, each partition instance with the
partition's parasitics read by its path (``read_spef -path u_partition<p>``).
It reads the top's constraints of each mode (``constraints/riesa_tss/``
``func.sdc``, ``func_shd_off.sdc`` and ``shift.sdc``, which source the
sign-off command's ``/opt/signoff/sdc.tcl``), in one session for each mode and
corner: the SS libraries at the slow corner and the FF libraries at the fast
one, with the SRAMs' typical views. It reports setup and hold WNS and TNS in
picoseconds for every mode and corner, and fails on any negative slack.

Once the clocks are built, the constraints are first read in OpenROAD in a
session of the top alone at the same corner (``scripts/flat_timing_top.tcl``:
the top's DEF, the partition's abstract and its Liberty view of the corner,
the top's parasitics) and written out with ``write_sdc``, so that each port
budget names the register that it counts from; the flat session reads that
file. At the top the partitions and SRAMs are blocks, and a budget counts
from the top register nearest the mean arrival of the top's own registers,
as in sign-off's session of that corner. Read on the flat netlist, the
constraints would count from the mean over the partitions' registers too:
at the fast corner of release 1.1's 1 GHz layouts that reference arrived
5.7 ps earlier, and flat timing read hold 5.2 to 5.7 ps worse than the top
through the partition's views (runs/hold_correlation.rst). The check fails
when the top's session fails or names no reference register. The parasitics
are read once, after the constraints: read before and again after them with
no timing update between, the same files added up.

Three details differ from a session that times one level:

* The partition's SRAMs get the 10% derate of a typical-only view, since the
  top's constraints name only its own SRAMs.
* A run-time copy of the sequential Liberty drops the condition on the clock
  gates' falling arc. With the test enable held high in ``shift`` that arc
  would otherwise disable the default arc, and the registers behind the
  gates would go untimed.
* Any loaded, switching net without parasitics fails the check. Nets with no
  other pin, such as the draw-state table's unread bits, and nets held
  constant in the mode, such as the scan enable tree outside ``shift``, are
  left out.

Routed views are taken from the sign-off run (``layout/final.v`` and
``parasitics/SS.spef``, ``FF.spef``) where it is newer than the level's final
DEF, else from the flow's ``final/<level>.v`` and ``final/<level>.spef``, and
clocks are propagated. Until both levels are routed, the script times the
placed netlists with parasitics estimated from placement and ideal clocks,
says so, and exits with status 2 even when every path is met: an estimate is
never a pass. Note that in ``func_shd_off`` the paths inside the partitions
are timed as in ``func``, although those partitions are dark, and that on
the placed netlists, with ideal clocks, the port budgets count from the
clock's edge.

SLVT share
----------

``scripts/slvt_share.py`` counts the logic cells of each level's latest DEF
by threshold flavour, leaving out taps, fill, decap and macros, and reports
the SLVT share of the partition, of the top's own cells and of the whole
block (the top and four partitions). Each must be at most 25%. Utilization
per level and the channel widths are judged by the floorplan check
(``scripts/check_floorplan.tcl``), so this script does not repeat them.

IR drop per rail
----------------

The sign-off command gives the static drop of each supply net of a level at
1.0 times the workload's power and judges it against the level's share of
the budget. ``scripts/ir_rails.py`` reads those figures (the items
``drop/<net>`` of the ``ir`` check) from both levels' reports, adds the
top's drop to the partition's on the rails that reach the partitions,
scales the sum by 1.25 and holds it to 3%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top net
     - Partition net
   * - VDD_SHD
     - ``VDD_SHD``
     - ``VDD``
   * - VDD_AON
     - ``VDD_AON``
     - none
   * - VSS
     - ``VSS``
     - ``VSS``

The sum takes the worst point of each level, which need not lie above one
another, so it errs high. The script fails if a report, the ``ir`` check or
any of these figures is missing.

Commit ready path
-----------------

The design review's row 23 keeps every hold cell off the commit ready net
between a top port and a partition's pin, at both levels and in both grades.
``scripts/ready_path_cells.py`` reads the final netlists. At the top it
follows each ``commit<p>_ready`` port through the cells that it drives, up
to ``u_partition<p>/commit_ready``, and lists each cell on the way; in the
partition it lists the cells on the ``commit_ready`` port's net and on its
input buffer's net. It fails on a hold cell (``HB*``) on any of them, and
when a port does not reach its pin. ``make checks`` runs it as
``check-ready-path``.

Bad inputs
----------

Each check was run once on the bad input below and failed, as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input in ``tests/cases/``
     - What the check reported
   * - Scan shift
     - ``scan_shift_cut_link.json``: the scan input of the first scan cell
       in a copy of the partition netlist tied low
     - chain 2 of 605 cells with 2505 of 5052 bits wrong, and the chains
       holding 4464 of 5145 scan cells (first full pass); on the release's
       netlists chain 3 with 2472 of 4905 bits wrong and 4613 of 5146 cells
   * - Scan shift, spare flop
     - ``scan_shift_spare_off_chain.json``: the first spare flop in a copy
       of the placed partition netlist taken off its chain, its scan input
       tied low, its output open and the next cell of the chain fed from
       the cell before it
     - the chains holding 5157 of 5158 scan cells, with no wrong bit (run
       ``spares_first``)
   * - Scan shift, SRAM enables
     - ``scan_shift_sram_enable.json``: the descriptor RAM wrapper's enable
       gate given a constant 0 for ``scan_en`` in a copy of the partition
       netlist
     - ``u_window.u_descriptors.u_ram`` with ``ce_in`` high or unknown at
       4156 of 5659 samples and 2226 changes during the shift
   * - Ordering invariants
     - ``invariant_faults.json``: one line of one RTL file changed for each
       of the four invariants
     - each fault's own invariant fired first, for example ``[invariant 4]
       list 2 replayed with tiles 0 and 1 open``
   * - Reset
     - ``reset_sim_response_unreset.json``: the reset of the write response
       valid taken out of a copy of ``rtl/tss_regs.sv``
     - ``axi_bvalid`` unknown in 74 of 89 cycles, first in cycle 23
   * - Isolation
     - ``isolation_sim_clamps_open.json``: the clamp enables' test input tied
       high in a copy of the top netlist; ``--no-table-writes``: the
       draw-state table left unwritten; ``isolation_sim_sram_enable.json``:
       the draw-state table's chip enable tied unknown in a copy of the top
       netlist
     - 547 of 1,909 probes unknown with the outputs forced, the partitions'
       error and idle flags first, in the first cycle of the forcing (125 of
       them known in the free run); 50 of 1,909 unknown, all of them in the
       free run too; 44 of 1,909 unknown, the table's own probe among them,
       and no top SRAM enabled during the forcing (run ``isolation_1``, on
       the routed 800 MHz netlists)
   * - Flat timing
     - ``flat_timing_uncertainty.sdc``: 700 ps of setup uncertainty on
       ``clk``, read after the mode's constraints
     - setup missed in ``func`` by 807.5 ps at the slow corner and 447.5 ps
       at the fast one, against 145.5 ps missed and 210.8 ps met without it
   * - SLVT share
     - ``slvt_share_heavy.def``: a partition with two SLVT cells of five
     - 40.0% SLVT, over 25%
   * - IR per rail
     - ``ir_rails_top_over.json`` and ``ir_rails_top_missing.json`` with
       ``ir_rails_partition.json``
     - VDD_SHD at 3.062% at 1.25x; then no figure for ``VDD_AON`` and an
       unsolved ``VSS``
   * - Commit ready path
     - ``ready_path_hold_cell.v``: a top netlist whose second commit ready
       port reaches its partition's pin through an ``HB1xp67`` cell, given
       by ``--top-netlist``; ``ready_path_partition_hold_cell.v``: a
       partition whose ready input buffer drives a hold cell, given by
       ``--partition-netlist``
     - ``hold cell hold1 (HB1xp67_ASAP7_75t_R) between commit1_ready and
       u_partition1/commit_ready``; ``hold cell hold1876 on the input
       buffer's net`` (both with release 1.2's 800 MHz layouts for the
       other level)
   * - Flavour recovery stage
     - no file: ``make check-recovery-mutants`` runs the stage on each
       level's routed ECO with ``RECOVERY_MUTATION=setup`` (every swap
       taken unchecked) and ``hold`` (the worst hold end's driver made SLVT
       after the recovery), each in a folder of its own
     - 800 MHz grade, run ``leakage_first``: ``setup after the flavour
       recovery is -14.13 ps, under 10.00 ps`` in the partition and -16.15
       ps at the top; ``hold after the flavour recovery is -7.09 ps, worse
       than 5.23 ps before it``, and -0.59 against 1.01 ps at the top

The floorplan and scan target check (``scripts/check_floorplan.tcl``, run
in CI) is held to its own bad inputs by ``make check-floorplan-mutants``,
which spoils the placed design in memory three ways: a commit pin moved to
the south edge, the signal layers set one above the level's, and the first
spare flop taken off its chain as above. In run ``spares_first`` the
partition's check failed on each, with ``1 pins misplaced``, ``signal
routing reaches M7`` and ``chains hold 5157 of 5158 scan cells``.

The edits are applied to copies under ``build/checks/`` and never to the
design. For example, run the scan shift on its bad input with::

   scripts/scan_shift.py --levels tss_partition --edit tests/cases/scan_shift_cut_link.json

Testbench runs and mutants
--------------------------

The testbench ``tb/riesa_tss_tb.sv`` drives every port of the top from the
interface specification and checks every commit beat against the reference
model ``tb/tss_reference_model.sv``. Its twelve runs are listed in the
design description of each level (``designs/riesa_tss.json`` and
``designs/tss_partition.json``), and twelve is the most that the sign-off
command accepts. The command runs them in Verilator on the RTL for its
``bench``, ``coverage`` and ``mutants`` checks, and on the synthesized and
final netlists for ``gatesim``. At the partition level the same bench runs
around the top's RTL, and only the partition's RTL is measured and mutated.
``make bench`` runs the twelve runs in the simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - The sustained workload at full coverage, every quad at four samples,
       with a 200-cycle round trip (``FIGURE quads_per_kcycle``).
   * - ``long_round_trip``
     - A 512-cycle round trip and the rate that the ordering rule then allows.
   * - ``same_position``
     - Chains at one position whose commits meet inserts at every offset, the
       commit and insert race on each partition, back-to-back quads at a free
       position, full windows reopened by their oldest entry, oldest-first
       select across the wrap and reuse of every window entry.
   * - ``latency``
     - The uncontended latency (``FIGURE dispatch_latency_cycles``), and an
       insert that meets a dispatch read of the descriptor RAM.
   * - ``registers``
     - The register map, error responses and error bits, response beats for
       positions with no quad and between the two beats of a row, and rows
       staged while ``commit_ready`` is low.
   * - ``bin_overflow``
     - Lists over 256 words, and both banks full.
   * - ``backpressure``
     - Backpressure on every port, and the commit order behind slow
       tile-buffer banks.
   * - ``core_reset``
     - The core reset alone in mid-traffic with an access in the first cycle
       after it, commands refused during the reset, a stale response beat
       after it, and the reset at every half cycle around a command.
   * - ``control_reset``
     - The control reset alone in mid-traffic with an access in the first
       cycle after it, and the reset at every half cycle around a row write.
   * - ``power_cycle``
     - A drain, power-down and power-up of VDD_SHD with isolation, and a loss
       of power good while running.
   * - ``draw_state``
     - Rows rewritten during sustained traffic, and which quads see the new
       row.
   * - ``tiles``
     - Several tiles in flight with the tile handshake held back, a third tile
       that waits for the first, and a tile held open by its last quad while
       the next one commits.

Five phases of these runs check the cases 17 to 21 of the design review's
architecture changes after the plan review: ``drain_parked_quad`` in
``power_cycle``, ``row_write_stalled`` in ``draw_state``,
``command_at_control_reset`` in ``control_reset``, and
``command_at_short_reset`` and ``port_close_edges`` in ``core_reset``. Each
was seen to fail in Verilator on a copy of the RTL with the feared fault
planted: a drain that ends after one quiet cycle, a row write that waits for
room in the top's pipeline, a row write not gated by the control domain's
request, a command start not gated by the core's port reset, and shader and
commit handshakes that close with the run state, one edge late.

No run raises ``scan_en`` or ``test_mode``. The chains are stitched in the
final netlists, where ``scan_en`` would shift every flop. The runs change
only ``scan_in``, inside the power-on reset.

Scan hold of the SRAMs
~~~~~~~~~~~~~~~~~~~~~~

The SRAM wrappers hold the chip enables off while ``scan_en`` is high (the
specification, Scan). No bench run checks this. A directed run was tried
that raised ``test_mode`` and ``scan_en`` while the register block committed
draw-state row writes, reset both domains and then read every row back
through quads. It passed on the RTL, in Verilator and in the simulator, and
on the synthesized netlist from all four starts. On the final netlist it
failed from one start in four, because the first two clock edges after
``scan_en`` falls capture the shifted state before the synchronized reset
reaches the table's write enable, and one of them wrote row 53. The
specification holds the enables off only while ``scan_en`` is high, so the
RAM contents are not kept across a shift, and a read-back cannot tell a
write during the shift from one at capture. The hold is therefore checked in
the gate-level scan shift check, which watches every SRAM's chip enable
through the whole shift (see Scan shift). The chip integrator must reload
the draw-state table after a scan test, since capture cycles can write it.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The figures below come from
``signoff run signoff/<level>.toml --only bench,coverage,gatesim,mutants -j 4``
(sign-off 1.6d, 2026-12-20), with the final netlists of that day.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches covered
     - Gate-level runs passed
     - Mutants caught (all, control)
     - Survivor
   * - ``riesa_tss``
     - 682 of 682, 308 of 309
     - 24 of 24
     - 29 of 30, 20 of 20
     - ``rtl/tss_sram_128x64.sv:15``, ``scan_en`` stuck at 0 in
       ``~scan_en`` of the descriptor RAM in ``u_partition1``
   * - ``tss_partition``
     - 214 of 214, 87 of 87
     - 24 of 24
     - 29 of 30 (one more proved equivalent by the command), 20 of 20
     - ``rtl/tss_scoreboard.sv:31``, ``tail_retiring`` stuck at 0 in
       ``~tail_retiring`` of ``link_valid``

The top's survivor changes the descriptor RAM's pins only while ``scan_en``
is high, which no bench run does (see above); the scan shift check fails on
that fault (``tests/cases/scan_shift_sram_enable.json``). The uncovered branch is the ``else``
at ``rtl/tss_regs.sv:231``. The partition's survivor is proved equivalent
below.

Retiring-tail proof
~~~~~~~~~~~~~~~~~~~

When the tail of a position commits in the cycle in which a new quad is
inserted at that position, the scoreboard makes the new quad ready and keeps
``link_valid`` low, so that no successor pointer is written. Without the
``~tail_retiring`` term the window also writes the pointer into the
committing entry. That entry is freed in the same cycle, and its
``next_valid`` bit is cleared when the entry is allocated again, before any
commit can read it, so no output changes. The bench cannot catch this mutant, and the command's own
proof did not decide it.

``model/tail_retiring.sh`` proves it with SymbiYosys. The miter
``model/tail_retiring_miter.sv`` holds two copies of the scoreboard and
window, connected as in the partition (``model/tail_retiring_pair.sv``): one
with ``rtl/tss_scoreboard.sv`` and one with a copy in which the script has
set the term to 0. Both take the same inputs. The proof, by induction of
depth 4, shows that the signals that leave the pair (``insert_fire``,
``insert_entry``, ``full``, ``empty``, ``select_fire`` and ``select_entry``)
are equal in every cycle after a reset. With the shared descriptor these signals also drive the
descriptor RAM's pins. Further assertions make the induction hold: equal
head, tail, allocation, ready and busy bits, equal tails at busy positions,
equal successors at allocated entries, and allocated entries only between
the head and the tail. The one assumption is that a commit names an
allocated entry, as the partition's commit unit does. The clock gates use a
latch model of the kit's clock-gate cell (``model/icg_cell.sv``), which
Yosys turns into register enables, and the descriptor RAM's read data is
left free (``model/free_ram_128x64.sv``).

The script then sets the same signal to 0 in ``insert_ready``, where it
matters, and requires the proof to fail.

.. list-table::
   :header-rows: 1

   * - Task
     - Change to ``rtl/tss_scoreboard.sv`` (in a copy)
     - Result
   * - ``equivalent``
     - ``assign link_valid = position_busy & ~1'b0;``
     - PASS, base case and induction, in 342 s
   * - ``bad``
     - ``assign insert_ready = ~position_busy | 1'b0;``
     - FAIL at step 3: a quad inserted at position 31 in the cycle in which
       its tail commits stays not ready, and the ready bits differ

Run it from the repository root with ``model/tail_retiring.sh``. It needs
``sby`` and Yosys with ``read_slang``, writes its work under
``build/model/tail_retiring/``, prints each task's verdict and ends with
``PROOF PASS`` or ``PROOF FAIL``, with a non-zero exit status on failure.

Ordering invariants in the bench
--------------------------------

The bench's ``tb/tss_invariants.sv`` holds four rules of the interface
specification at the top's ports alone, so that it checks the RTL and the
netlists alike: no request while the quad dispatched before it at the same
position has not committed, dispatch and commit in the order of the
rasterizer port, no transfer at a port whose logic is in reset (at the edges
that its Clocks and resets and the integration notes' Power sequence give),
and no quad for a third open tile. It starts checking at the first reset that
reaches the logic, starts again at each core reset, and stops following the
order from a loss of power good with the partitions running until the next
core reset. ``make check-invariant-faults`` runs the bench in Verilator, also
from random and all-ones starts, and in the simulator, then once for each
rule on a copy of the design with one RTL line changed (listed in
``scripts/invariant_faults.py``), and fails unless that rule fires first.

Revision 2
----------

``make checks-eco1`` runs the checks above on revision 2's changed layouts,
read from ``build/eco1/`` (``build/1ghz/eco1/`` for the 1 GHz grade), with
revision 2's sign-off reports and its patched design. The floorplan check
there reads the final DEF, which holds fill and the repair cells of the
routed stages, so it leaves fill out of the cell area and reports the
placement's utilization target as skipped, since that target is judged at
placement. Its pin, macro, channel, chain and routing-layer checks apply as
they stand. The scan shift runs through every chain, the one with the used
spare flop among them.

Revision 2 adds checks of its own.

.. list-table::
   :header-rows: 1

   * - Check
     - What fails it
   * - ``make check-eco1-configs``
     - a committed revision 2 configuration that differs from what
       ``scripts/eco_config.py`` writes from revision 1's and the edit list
   * - ``make bench-eco1-rev1``
     - a new or changed test of the patched bench that passes on revision
       1's RTL, or one that does not run
   * - ``make eco1-mutants``
     - a mutant of a changed RTL line that the sign-off runs do not catch,
       a mutant off the changed lines, or one that does not compile
   * - ``scripts/def_splice.py`` (in ``make finish-eco1``)
     - a net outside the edit list whose wiring or connections changed, an
       edited net left without wire, or a router violation
   * - Spare list of revision 2 (hand-off)
     - a used spare with an input on its tie net or an output unloaded, a
       free spare with an input off its tie net
   * - Spare list of the compact derivative (hand-off)
     - a logic or tie spare whose ``dont_touch`` mark reads ``no``, or a
       spare flop whose mark reads ``yes``
   * - ``scripts/eco_record.py``
     - a missing report or figure, or a line of a timing report that it
       cannot read

The first three run in CI. ``make handoff-bad-inputs`` shows the spare list
check failing on a used spare marked free and on a free spare marked used,
and on the compact partition's list with one logic spare's ``dont_touch``
mark dropped.
