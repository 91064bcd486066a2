Riesa-TSS integration notes
===========================

Riesa-TSS is one hard block for each four-core shader cluster, and the GPU
places it twice. You connect it to the binning unit and the rasterizer on its
west edge, to the cluster's four shader cores on its south edge, to the four
tile-buffer banks on its north edge, and to the AXI4-Lite interconnect, the
package regulator's power-good signal and the test controller on its east
edge. The ports and registers are given in the interface specification, and
the clocks, modes, floorplan and bump map in the specification. The block
comes in two revisions with the same ports, pins, outline and base layers,
and the section Revision 2 says what differs.

Clocks
------

``ctl_clk`` must be ``clk`` divided by two, with every rising edge of
``ctl_clk`` at the same time as a rising edge of ``clk`` at the block's
ports. Divide it outside the block and bring it to its own port. The
constraints create both clocks at their ports with no offset and time them
together. The paths between the two domains are then single-cycle paths of
``clk``. Any skew between the two ports is taken from the margin of those
paths, and you must deliver the two clocks with matched latency. The
constraints allow 75 ps of setup uncertainty and 8 ps of hold uncertainty
on those paths, for jitter and skew together, and the block meets hold with
under 1 ps to spare (run ``release_1_0``): deliver ``ctl_clk`` within the
hold uncertainty of ``clk`` at the block's pins, less your jitter.

Both clocks must run whenever either reset is asserted, because every flop
of the block has a synchronous reset.

In scan shift, drive both clock ports from the one shift clock and bypass
the divider. The shift period is in the specification's clock table.

The external share of each port's cycle, which the constraints set as input
and output delay, is listed below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay
   * - Bin stream
     - ``clk``
     - 40% of the period
   * - Rasterizer commands and quads
     - ``clk``
     - 45%
   * - Shader request and response
     - ``clk``
     - 50%
   * - Commit and tile handshake
     - ``clk``
     - 812 ps
   * - AXI4-Lite
     - ``ctl_clk``
     - 50%

The tile buffer drives ``commit<p>_ready`` with no skid slot, and the block
acts on it in the cycle in which it arrives. The specification derives the
margin that is left for the block.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are active low and may be asserted and released at any time with respect to
their clocks. Each passes a synchronizer of its own domain that synchronizes
both assertion and release. Hold each reset low for at least four ``clk``
cycles, so that one rising edge samples it cleanly and the other domain
sees it.

You can reset either domain alone. The table gives what software then sees.
The interface specification gives the full outcome.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - What software sees
   * - ``rst_n`` alone
     - The core domain, the partitions, the bin lists, the quads in flight
       and the tile tag are reset. The run state returns to ``OFF``. The
       control domain keeps running.
     - While the core is in reset, ``STATUS.CORE_RESET`` is set and an
       access to a core register gets ``SLVERR``. Afterwards
       ``STATUS.SHADER_RESET_NEEDED`` is set and run must be requested
       again.
   * - ``ctl_rst_n`` alone
     - The register block, the draw-state staging words and any command
       not yet acknowledged by the core are reset. The partitions, the
       draw-state table and the run state are untouched.
     - The AXI port accepts nothing during the reset, and an access that
       was in progress gets no response.

Reset the AXI master together with ``ctl_rst_n``, because an access in
progress at the reset is dropped. A core reset discards the bin lists, the
quads and the tile tag. Reset the binning unit's stream, the rasterizer and
the tile buffer's open tiles together with ``rst_n`` for the same reason.
Reset the shader cores as described under power sequence before software
clears ``SHADER_RESET_NEEDED``.

Power sequence
--------------

The partitions are on VDD_SHD, which the package regulator removes when the
cluster idles. The top, its SRAMs and the clamps are on VDD_AON.
``shd_power_good`` must be high only while VDD_SHD is within its operating
range. It may change at any time with respect to ``clk``.

To power the partitions up:

#. Bring up VDD_AON and the clocks, and release ``rst_n`` and
   ``ctl_rst_n``.
#. Bring up VDD_SHD. The regulator raises ``shd_power_good`` once the rail is
   in range.
#. Reset the shader cores of the cluster, so that none of them holds a
   request from this block or a result for it, and then write
   ``SHADER_RESET_DONE``.
#. Write ``RUN_SET``. The block enters ``RUN`` once power good has been high
   for 16 cycles of ``clk`` in revision 1, or for 32 cycles in revision 2,
   and ``STATUS.RUNNING`` is then set. A fall of power good before then
   starts the count again.

To power them down:

#. Write ``RUN_CLEAR``. The block stops sending quads to the partitions and
   ``STATUS.DRAINING`` is set.
#. Keep the shader cores and the tile buffer running until every quad in
   the partitions has committed. The block then closes the clamps, resets
   the partitions and clears ``STATUS.DRAINING``.
#. Once ``STATUS.RUNNING`` and ``STATUS.DRAINING`` both read zero, the
   regulator may remove VDD_SHD.

If ``shd_power_good`` falls while the block is running, the clamps close and
the partitions enter reset at once. The quads in the partitions are lost, and
``ERROR.POWER_LOST`` and ``STATUS.SHADER_RESET_NEEDED`` are set. Reset the
core with ``rst_n``, then follow the power-up sequence again.

The clamps close at most five rising edges of ``clk`` after
``shd_power_good`` falls. One edge may be lost to the pin's asynchronous
timing, two are the synchronizer, one is the run state and one is the
clamp-enable register.
Power good must therefore fall at least 6.25 ns before VDD_SHD leaves its
operating range, or the partition outputs may reach the top's logic unknown.

Isolation
---------

Every partition output passes an AND clamp to 0 in the top's RTL, on
VDD_AON. The clamp enable comes from the run state in the core domain, which
software controls with ``RUN_SET`` and ``RUN_CLEAR`` through the register
block. It is registered again for each partition in the north and south
strips. A partition is held in reset whenever its clamps are closed, and the
two change in the same cycle. The inputs of the partitions need no
isolation.

``test_mode`` forces the clamps open so that the partitions' scan chains
reach the scan outputs. Hold it low in functional operation.

The UPF describes these clamps as the isolation of the VDD_SHD domain. No
isolation cell is inserted beyond them, and both rails have the same
voltage and need no level shifters.

Scan
----

The block has 20 scan chains. In shift, ``scan_en`` and ``test_mode`` are
high and both clock ports run from the one shift clock.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in`` and ``scan_out`` bits)
     - Flops
     - Lockup latches
   * - 0 to 3
     - the top's ``clk`` and ``ctl_clk`` flops
     - a DLLx1 at each crossing between ``clk`` and ``ctl_clk`` flops
   * - 4+4p to 7+4p
     - partition p, ``clk`` only
     - none

The lockup latch is a negative-level latch clocked like the flop before it,
so it takes up the skew between the two clock trees without adding a shift
cycle. ASAP7's scan flop has only an inverting output, and each flop passes
its state on inverted. A value shifted in therefore comes out inverted after
a chain with an odd number of flops and unchanged after an even one. The
chain lengths, and so the polarity of every chain, follow from the first
synthesis. Figures from the first synthesis follow in runs/.

The SRAMs are not in the chains, and their chip enables are held off while
``scan_en`` is high. Capture cycles can write them, so reload the
draw-state table after a scan test. Apply capture cycles at the shift rate,
because shift is the only timed test mode.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a
fix of a few gates can be made by a change of metal alone. The partition's
clusters are on VDD_SHD and come with every instance of it. The top's are on
VDD_AON and lie outside every partition's outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Where
   * - ``tss_partition``
     - 12
     - Nine spread over the rows, three bands of equal row area from south
       to north, each cut into three pieces of equal row area, with a
       cluster in the middle of each piece. One beside each of the commit
       output queue, the dispatch select and the scoreboard.
   * - ``riesa_tss``
     - 10
     - One in the west column beside the distributor, one in the control
       column beside the register block and the power control, and one in
       each north band and each south band, beside the clamps' enable
       registers.

A cluster holds ten cells: two NAND2x1, one each of NOR2x1, AOI21x1,
OAI21x1, XOR2xp5, INVx1 and BUFx2 in the level's main flavour (RVT in the
800 MHz grade, LVT in the 1 GHz grade), one SDFHx1 scan flop in RVT, the
type of the design's registers, and one TIELOx1. The tie cell holds every
logic input and the flop's D low, and the logic outputs are open. The
logic and the tie cells are kept from timing repair. The flop is a scan
flop like every other register: its scan enable comes from ``scan_en``, its
clock is ``clk`` in the partition and, at the top, the clock of the chain's
stretch that it lies in (``ctl_clk`` in the control column, ``clk``
elsewhere), and its SI and QN are links of its region's chain. The spares
count in the chain lengths and so in each chain's polarity (see Scan). No
chain gained a clock change or a lockup latch by them.

``<level>_spares.csv`` of the hand-off lists every spare cell, one a line.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``name``
     - Instance name, ``spare_<cluster>_<kind>``, with the cluster's tie net
       ``spare_<cluster>_low``
   * - ``master``
     - Cell master
   * - ``cluster``
     - Cluster, named by its region or unit (``spread0`` to ``spread8`` for
       the partition's spread)
   * - ``x_um``, ``y_um``, ``orientation``
     - Lower left corner and orientation of the placed cell
   * - ``clock``, ``chain``, ``place``
     - For a flop: its clock port, its chain (the ``scan_in`` bit of the
       level) and its place in the chain counted from the scan input
   * - ``used``
     - In revision 2, ``yes`` for a spare that the change took into use and
       ``no`` for a free one

A metal-only change keeps every cell, fill cell and tap in place and
changes only wires and vias from M1 to M7 at the top and from M1 to M6 in a
partition. The M8 and M9 power meshes stay as they are. Since databases and
GDS are not kept, the change is made on a rebuild of the released commit,
and that rebuild must be the released base exactly. The release commits a
digest of each level's base layers (``signoff/base/<level>.digest``: every
instance's name, master, place and orientation, fill and taps included,
written by ``scripts/base_digest.py``), the build writes the same digest
beside its final DEF, and each level's sign-off fails its ``rebuilt`` check
when the two differ. Start the change from a rebuild that passes that
check, and judge the changed layout with sign-off's ``frozen`` check
against it. To use a spare, you:

* pick a cluster near the logic of the fix from the list;
* for each logic input that the fix needs, cut it from the cluster's tie
  net and wire it to its new driver; unused inputs stay tied low;
* wire the spare's output to its new loads;
* for the spare flop, cut only D from the tie net and wire it to its new
  logic, and add the fix's loads to the net of QN. Its clock, scan enable,
  SI and the link from QN to the next cell of the chain stay as they are,
  so the chains and the clock trees do not change.

The spare flop has only an inverted output, as every scan flop of the kit.
After the change, the scan shift check and sign-off run on the changed
layout as on the release.

Power grid and IR drop
----------------------

The block's supply pins are M9 straps: ``VDD_SHD`` and ``VSS`` over the
partitions, ``VDD_AON`` and ``VSS`` over the columns and strips. Place the
bumps at the 28 sites of the bump map (``flow/riesa_tss/bumps.csv`` and the
specification's table under Power grid and bumps), each on a 16 um pad that
lands on every M9 strap of its net that it covers: 10 ``VDD_SHD``, 2
``VDD_AON`` and 16 ``VSS``. The block's drop analysis feeds each bump there.

The specification's limit is 3% on each rail at 1.25 times the worst-load
power, with the two levels' drops added. It is shared out as 1.0% for the
partition and 2.0% for the top. The figures come from the sign-off runs of
the release, at the workload's power, and rest on the SRAMs' estimated power
(the specification's one access per cycle, added to the power that the
macros' views give), so they are estimates in that part.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top at 1.0x
     - Partition at 1.0x
     - Both at 1.25x
     - Limit
   * - VDD_SHD
     - 1.23%
     - 0.42%
     - 2.06%
     - 3%
   * - VDD_AON
     - 1.36%
     - -
     - 1.70%
     - 3%
   * - VSS
     - 1.39%
     - 0.44%
     - 2.29%
     - 3%

The power behind them is 26.5 mW for each partition on VDD_SHD and 21.7 mW
for the top on VDD_AON (of which 18.8 mW are its three SRAMs), at 800 MHz.

What the chip provides
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Bumps
     - VDD_SHD, VDD_AON and VSS bumps at the sites of the specification's
       bump map, on a 50 um pitch
   * - Rails
     - VDD_SHD and VDD_AON at 0.7 V nominal with a common VSS. VDD_SHD is
       switched by the package regulator.
   * - ``shd_power_good``
     - From the regulator, as in the power sequence above
   * - Clocks and resets
     - As above
   * - Tile buffer
     - One bank for each partition. It keeps two tiles apart by
       ``commit<p>_tile``, completes them in order through
       ``commit_done_valid`` and ``commit_done_ready``, and starts again at
       tile tag 0 after a core reset. It decodes ``commit<p>_row`` in the
       order of the block's revision.
   * - Shader cores
     - One for each partition. A core returns the four beats of a quad in
       pixel order with no beat of another quad between them, tagged with
       the request's position. It is reset after every core reset and every
       loss of power good, before software writes ``SHADER_RESET_DONE``,
       because the position is the only tag.
   * - AXI4-Lite master
     - On ``ctl_clk``, reset with ``ctl_rst_n``
   * - Test controller
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]`` and ``scan_out[19:0]``,
       and the shift clock on both clock ports

Hand-off
--------

``make handoff`` builds every view for chip integration from the final
databases of both levels into ``build/handoff/``, and revision 2's views
into folders of their own (see Revision 2). Each file is checked as it
is written, and the build stops at the first failed check. On a checkout
whose final databases are already built, name each final file with ``-o`` so
that make does not run a layout stage again.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Check
   * - ``riesa_tss.gds``, ``tss_partition.gds``
     - The streamed layout, the top with its four partitions, each SRAM cell
       holding its LEF abstract (outline, pins and labels), since the kit
       has no layout for the memories
     - Read back in KLayout: one top cell of the level's name, no empty
       cell, the partition placed in the top, every routing metal present
   * - ``riesa_tss.v``, ``tss_partition.v``
     - The final netlist with its scan chains
     - Linked in sta against the slow Liberty, no unresolved cell
   * - ``riesa_tss_pg.v``, ``tss_partition_pg.v``
     - The same netlist with explicit supply connections: ``VDD_SHD`` on
       the partitions, ``VDD_AON`` on every other cell and ``VSS`` on all at
       the top, ``VDD`` and ``VSS`` in the partition
     - Linked as above, every supply a port
   * - ``riesa_tss.lef``, ``tss_partition.lef``
     - Abstracts with every occupied layer blocked, supply pins on M9 at the
       top and on M6 in the partition
     - Read back in OpenROAD, one signal pin for each netlist port, every
       supply pin on its layer
   * - ``riesa_tss_<corner>.lib``, ``tss_partition_<corner>.lib``
     - Timing views at the slow (SS), typical (TT) and fast (FF) corners,
       each written in a session of its own, with only that corner's
       libraries loaded, from the functional constraints without input
       drivers and on the level's SPEF below. The partition's views are the
       ones that the top was laid out and signed off against
     - Read back in sta, the cell present with its timing arcs and one pin
       for each netlist port
   * - ``riesa_tss.spef``, ``tss_partition.spef``
     - Parasitics of the final layout, extracted by OpenROAD's extractor
       from the final DEF with the kit's RC rules and the platform's
       resistance on each cut layer (``flow/common/extract.tcl``): the same
       extraction as sign-off's, and the one that the timing views, the
       ECO and flat timing read. The kit has one rule set, so one file
       serves the slow, typical and fast corners, as in sign-off, whose
       three corner files are the same
     - Read in sta with the netlist, every driver annotated except those
       whose net has no other pin
   * - ``riesa_tss_<mode>.sdc``, ``tss_partition_<mode>.sdc``
     - Constraints of each mode (top ``func``, ``func_shd_off`` and
       ``shift``, partition ``func`` and ``shift``), written by sta as plain
       commands, with each port budget as a number against the register
       nearest the mean clock arrival at the slow corner. Sign-off picks
       that register in a session of each corner, so at the fast corner its
       reference can be another register, a few ps apart
       (runs/hold_correlation.rst)
     - Nothing sourced, and read in a fresh sta session with the netlist
       without a warning
   * - ``riesa_tss.upf``
     - Supplies, the two domains with the partitions as the ``VDD_SHD``
       elements, the power states of each mode and the isolation clamps to
       0 on ``VDD_AON``
     - Run by a recorder of the UPF commands that fails on any other
       command, and every partition output named in an isolation strategy
   * - ``riesa_tss_bumps.csv``, ``riesa_tss_bumps.png``
     - The bump sites by net, and a drawing of them over the die,
       partitions and SRAMs
     - Every pad inside the die, every net allowed where its bump stands,
       and the pads that cross a partition edge listed in um
   * - ``riesa_tss_scan.json``
     - For each of the 20 chains its ports, flop count, clock domains in
       chain order, lockup latches and polarity, and the shift constants
     - Traced flop by flop through both netlists: 20 chains, every scan
       flop in exactly one chain, each chain from its own ``scan_in`` bit
       to the same ``scan_out`` bit, a lockup latch at each change of clock
   * - ``riesa_tss_spares.csv``, ``tss_partition_spares.csv``
     - Every spare cell of the level with its master, cluster, place and
       orientation, and each spare flop's clock, chain and place in the
       chain (Spare cells above)
     - Held to the level's hand-off netlist: every listed cell there with
       its master and every spare there listed, each cluster with one tie
       cell and one flop, every logic input and each flop's D on the
       cluster's tie net, every logic output open; the check gives the
       spares' count, area and leakage at the typical corner
   * - ``ir_rails.txt``
     - Static drop of each supply net from the last sign-off of each level,
       with its power and worst instance, and each rail's two levels added
       at 1.25 times the power
     - Fails when a level's report or drop analysis is missing

The SRAM macros are the kit's abstract memories with typical-only timing,
derated by 10% at sign-off. Every timing figure through them is an
estimate.

1 GHz grade
-----------

The 1 GHz grade is a drop-in for the 800 MHz block: the same outline, pins,
bump sites, power intent and scan chains, so that a chip can take either
grade into the same place. Its views come from ``make GRADE=1ghz`` into
``build/1ghz/handoff/``, with the same file names and checks as the 800 MHz
set, and ``make handoff`` builds both sets. What differs is listed here.

A chip that uses this grade must provide two figures that differ from the
requirements' 800 MHz figures. ``ctl_clk`` stays ``clk`` divided by two and
edge-aligned, so the AXI4-Lite master runs at 500 MHz. The tile buffer keeps
its share of the cycle on the commit ports, 650 ps of the 1000 ps cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz grade
     - 1 GHz grade
   * - ``clk``, ``ctl_clk``
     - 1250 ps, 2500 ps
     - 1000 ps, 2000 ps
   * - Commit and tile handshake
     - 812 ps
     - 650 ps
   * - Other ports
     - shares of the period as above
     - the same shares
   * - Scan shift
     - 10 ns
     - 10 ns
   * - Clock uncertainty
     - 38 and 75 ps setup, 8 ps hold
     - the same
   * - Workload power (sign-off, typical corner)
     - 127.6 mW
     - 159.9 mW
   * - Least setup and hold slack of the top, every mode (run ``release_1_1``)
     - setup +32.5 ps, hold +0.3 ps
     - setup +22.3 ps, hold +2.6 ps

The grade's power is about a quarter above the 800 MHz grade's, in the same
package, and SLVT stays under a quarter of the cells at each level. The
package's thermal budget for this grade is yours to confirm: the
specification's SLVT share stands for the 800 MHz grade's budget and bounds
no power.

Drop per rail, at the workload's power (run ``release_1_1``):

.. list-table::
   :header-rows: 1

   * - Rail
     - Power behind it
     - Top at 1.0x
     - Partition at 1.0x
     - Both at 1.25x
     - Limit
   * - VDD_SHD
     - 133.0 mW, four partitions
     - 1.36%
     - 0.52%
     - 2.36%
     - 3%
   * - VDD_AON
     - 27.3 mW, the top's own cells and SRAMs
     - 1.40%
     - -
     - 1.75%
     - 3%
   * - VSS
     - 160.0 mW, both
     - 1.43%
     - 0.55%
     - 2.48%
     - 3%

The grade's top grid carries more metal over the partitions and in the
strips than the 800 MHz grade's (the specification's speed grade section),
with the bumps at the same sites and on the same nets.

The commit ready path keeps its timing with no hold cell between the port
and the partition's pin. Its hold at the pins is the narrowest of the
grade: +1.9 ps at the top against the partition's view, and -1.3 ps at
one branch behind partition 1's pin in flat timing, which stands open in
the release (run ``release_1_1``). Deliver ``commit<p>_ready`` no
earlier than the clock edge at the block's ports, as the constraints'
minimum input delay of 0 assumes.

Revision 2
----------

Revision 2 is a metal-only change of revision 1 in both grades, released as
1.4. Its ports, pins, outline, bump sites, power intent, scan chains,
constraints and port budgets are those of revision 1, and so are its base
layers, with every cell, fill cell and tap where release 1.3 placed it. Each
level's sign-off holds the changed layout's base-layer digest to release
1.3's, so revision 2 needs new masks only for the metal and via layers that
its wiring changed. Those layers, and the timing and drop figures of
revision 2, are in the run record Revision 2 layout.

.. list-table::
   :header-rows: 1

   * - What you see
     - Revision 1
     - Revision 2
   * - ``ID`` (0x000)
     - 0x7553_0001
     - 0x7553_0002
   * - Power good high before ``OFF`` leaves for ``RUN``
     - 16 cycles of ``clk``
     - 32 cycles of ``clk``
   * - ``commit<p>_row`` at the tile buffer
     - ``{position, pixel}``, the pixel in bits 1:0
     - ``{pixel, position}``, the pixel in bits 7:6

Software tells the revisions apart by ``ID[7:0]``, which reads 1 in
revision 1 and 2 in revision 2. The rest of ``ID`` is the same in both. The
interface specification gives the full outcome under Revisions.

The power sequence is the one above, with the longer qualification. Raise
``shd_power_good`` only once VDD_SHD is in range at every partition. In
revision 2 the partitions leave reset at least 32 cycles of ``clk`` after
power good rises, 40 ns at 800 MHz and 32 ns at 1 GHz, where revision 1
takes 20 ns and 16 ns. A fall of power good before then starts the count
again. The clamps close after a fall as in revision 1, within five edges.

In revision 2 the tile buffer's bank takes the pixel as the row's high
bits, so the four beats of a quad go to four sub-banks. A tile buffer that
decodes the row of revision 1 must not be connected to revision 2, nor the
other way round. The beats, byte enables, tile tags and the
``commit_done`` handshake are the same in both revisions.

Hand-off of revision 2
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes revision 2's views beside revision 1's, with the
same file names, contents and checks.

.. list-table::
   :header-rows: 1

   * - Grade
     - Revision 1
     - Revision 2
   * - 800 MHz
     - ``build/handoff/``
     - ``build/handoff/eco1/``
   * - 1 GHz
     - ``build/1ghz/handoff/``
     - ``build/1ghz/handoff/eco1/``

The spare lists of revision 2 carry the ``used`` column (see Spare cells).
Their check holds every used spare to the netlist (an input off its tie
net, every input on a net, every output loaded, a flop still on its clock
and chain) and every free one to the release's state (every input on the
tie net, outputs open). The partition's views in revision 2's folder are
the ones that revision 2's top was signed off against, and
``ir_rails.txt`` comes from revision 2's sign-off runs.

Compact derivative
------------------

The compact derivative, released as 1.5, is revision 2 of the 800 MHz grade
laid out again in an outline about 10% smaller, for a chip whose slot for
the block is smaller. Software sees revision 2: ``ID`` reads 0x7553_0002,
power good must be high for 32 cycles before ``OFF`` leaves for ``RUN``, and
``commit<p>_row`` is ``{pixel, position}``. Its ports, clocks, modes, port
budgets, power intent, scan chains, supplies and constraints are the 800
MHz grade's, and so is every step of the power sequence above.

.. list-table::
   :header-rows: 1

   * - What differs
     - 800 MHz grade (revisions 1 and 2)
     - Compact derivative
   * - Top outline
     - 340.848 x 169.830 um, 57,886.9 um2
     - 308.880 x 169.830 um, 52,457.1 um2
   * - Partition outline
     - 66.096 x 149.580 um
     - 59.184 x 149.580 um
   * - Bump sites
     - 28 in seven columns (x = 30 to 330 um) and four rows
     - 24 in six columns (x = 30 to 280 um) and the same four rows
   * - Bumps by net
     - VDD_SHD 10, VDD_AON 2, VSS 16
     - VDD_SHD 10, VDD_AON 2, VSS 12
   * - Base layers
     - release 1.3's
     - its own, committed as ``signoff/base/*_compact.digest``

The pins stand on the same edges in the same order as in the 800 MHz grade:
rasterizer and bin stream on the west edge, commit ports on the north edge
above their partitions, shader ports on the south edge below them, and
AXI, clocks, resets, power good and test on the east edge. The partitions
are narrower, so the commit and shader pins of each partition lie closer
together, and the east edge's pins move 32 um west with the die's edge.
The bump map of the specification (``doc/plan.rst``, Compact derivative)
keeps the 50 um pitch and the rule per region; the die loses the east
column of sites, so VSS has 12 bumps.

The partitions' clock lag window, the ready pins' hold and the drop per
rail are the compact's own, measured from its layouts (run record Compact
derivative). The commit ready net from each top port to its partition's
pin carries no hold cell, as in the released levels.

Hand-off of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the compact's views into ``build/compact/handoff/``
with the same file names, contents and checks as the released levels'. Its
spare lists carry a ``dont_touch`` column, read from the database: ``yes``
on every logic and tie spare, which repair leaves alone, and ``no`` on
every spare flop, which the clock tree reaches. The check fails on a list
whose marks differ. ``make signoff-compact`` builds and signs off both
compact levels from a clean checkout, with the own checks, and ``make
handoff-compact`` writes the compact's views alone.
