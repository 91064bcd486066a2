Riesa-TSS specification
=======================

Riesa-TSS schedules the shading of 2x2 pixel quads for one four-core shader
cluster of a mobile GPU, and the GPU carries two of them. The block takes a
tile's primitive list from the binning unit, replays it to the rasterizer and
receives the rasterized quads. Each quad goes to the partition that owns its
screen position. The partition holds the quad until every older quad at that
position has committed, dispatches it to its shader core, collects the four
result beats and commits them to its tile-buffer bank.

The block is built in ASAP7 for an 800 MHz core clock, at two levels. The
partition (``tss_partition``) is hardened once and placed four times as
``u_partition0`` to ``u_partition3``. The top (``riesa_tss``) holds the bin
buffer, the distributor, the register block, the power control and the
isolation. Ports, fields, registers and the outcome of every conflict are
given in the interface specification, and this specification does not repeat
them.

The sections up to Revision 2 describe revision 1. Revision 2 changes three
functions of both grades in metal alone, and its own section at the end says
what changes and how.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level and clock
     - Contents
   * - ``tss_bin_buffer``
     - top, ``clk``
     - Two banks (``fakeram_256x64``), the filling and replaying bank state
   * - ``tss_replay``
     - top, ``clk``
     - Reads the replaying bank in order and sends each word as two beats
   * - ``tss_quad_input``
     - top, ``clk``
     - Input register for the rasterizer's quads
   * - ``tss_draw_state``
     - top, ``clk`` and ``ctl_clk``
     - The table (``fakeram7_64x256``), its write slot and the row staging
       words
   * - ``tss_distributor``
     - top, ``clk``
     - Owner decode, effective coverage, the shared quad bus and the four
       relay registers
   * - ``tss_regs``
     - top, ``ctl_clk``
     - AXI4-Lite slave and the control-domain registers
   * - ``tss_power_ctrl``
     - top, ``clk``
     - Power-good synchronizer, run state, partition resets, clamp enables
   * - ``tss_isolation``
     - top, on VDD_AON
     - AND clamps on every partition output
   * - ``tss_scoreboard``
     - partition
     - Busy bit and tail entry for each of the 64 positions
   * - ``tss_window``
     - partition
     - Ordering state and ready bits in flops, descriptors in
       ``fakeram7_128x64``, oldest-first select
   * - ``tss_dispatch``
     - partition
     - Descriptor read and the shader request register
   * - ``tss_staging``
     - partition
     - Two ``fakeram7_64x256``, commit metadata, the commit output queue

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``tss_sram_*``, ``tss_clock_gate``, ``tss_sync``, ``tss_reset_sync``). The
block has 15 macros, three in every partition and three at the top.

The row staging words are control-domain registers, because the interface
specification lets software write them while the core is in reset. They are
placed beside the table in the west column.

Positions and ownership
-----------------------

A tile is 32x32 pixels, which is 16x16 quads or 256 quad positions. Partition
``{qy[0], qx[0]}`` owns the quad at tile quad coordinates (qx, qy), and
``{qy[3:1], qx[3:1]}`` is its local position. Every partition therefore owns
64 positions, and any 2x2 block of neighbouring quads reaches all four
partitions, which spreads the quads of a primitive evenly.

Quad pipeline
-------------

The table gives the path of a quad that meets no older quad at its position
and no contention.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Place
   * - 0
     - ``rast_quad`` handshake into the input register
     - west column
   * - 1
     - Draw-state read launched, owner decoded
     - west column
   * - 2
     - Effective coverage and write mask from the table, distributor register
     - west column
   * - 3
     - Relay register below the owning partition
     - south strip
   * - 4
     - Partition input register
     - partition, south
   * - 5
     - Insert (scoreboard read and write, entry allocated, descriptor
       written)
     - partition
   * - 6
     - Oldest-first select, descriptor read address sampled at the end of
       the cycle
     - partition
   * - 7
     - Descriptor data captured by the request register
     - partition, south
   * - 8
     - ``shader<p>_req_valid`` high at the port, through its clamp
     - south strip

A quad therefore reaches its shader port 8 cycles after the rasterizer
handshake, against a limit of 10. Every partition has the same relay depth,
so the count holds for all four. Each relay register has one spare slot
behind it. The relay's ``bus_ready`` comes from a register, and the
partition's late ``quad_ready`` only steers the two local slots: a quad that
arrives while the relay register waits parks in the spare slot and moves up
when the register is taken. A quad that finds the relay register free goes
straight into it, so the spare slot adds no cycle to the count above; it
adds one only to a quad that waited anyway. The drain counts the spare slot
as part of the relay.

The SRAMs return read data 218 ps after the clock edge in their typical-only
model, or about 240 ps with the 10% derate that sign-off applies. That leaves
about 970 ps of the 1.25 ns cycle, after the 38 ps uncertainty, for the
request register's input in cycle 7 and for the tag merge in cycle 2. Both
figures are estimates, because they rest on the typical-only SRAM model.

The descriptor RAM takes one access a cycle. A dispatch read has priority
over an insert write, and the insert then holds the partition's input
register for that cycle.

Ordering rule, wakeup and select
--------------------------------

A quad dispatches only after every older quad at its position has committed,
and a quad has committed when its fourth beat is accepted on the commit
port. At most one quad per position is then in the shader. The 6-bit
position therefore identifies a quad uniquely there, and it is the tag on the
shader ports.

The scoreboard keeps a busy bit and a tail entry (the youngest quad in the
window at that position) for each position. Each window entry keeps, in
flops, a valid bit, a ready bit, a dispatched bit and a successor pointer
(``next_valid`` and the 7-bit ``next``). Its 64-bit descriptor is in the
descriptor RAM.

Entries are allocated in circular order behind the window head, which is the
oldest entry still held. An entry is freed when its quad commits, in any
order, and the head moves past freed entries. The window is full when the
allocation point reaches the head. Note that a freed entry further on is
reused only once the head has passed it.

Insert is a single-cycle read-modify-write. In cycle 5 the scoreboard's busy
bit and tail t for position p are read, the tail becomes the new entry n and
busy is set. In the same cycle either ``next[t] = n`` is written and n waits,
or n is written ready because p was free.

Commit acts in the cycle after the fourth beat is accepted. If
``next_valid[e]`` is set for the committing entry e, entry ``next[e]``
becomes ready through a 7-to-128 decoder. If ``tail[p]`` is e, busy is
cleared. When the committing entry is the tail that an insert reads in that
same cycle, the new entry is inserted ready with no pointer write, and the
insert's busy write takes priority over the commit's clear. The Murphi model
of the window pipeline checks this race (doc/models.rst).

Select picks the first entry that is ready and not dispatched, counting from
the head. It is a 16 x 8 two-level priority tree that completes in one cycle.
The selected entry's descriptor is read and loaded into the request register.
At the same time the partition writes the commit metadata of the position in
flops: the window entry (7 bits), the effective coverage (16), the write mask
(4) and the tile tag (1). That is 64 x 28 bits.

Beats and staging
-----------------

A quad's result is four beats of 128 bits, one for each pixel, in pixel
order. Beats 0 and 1 form a 256-bit row of staging RAM A, and beats 2 and 3
a row of staging RAM B, both at the row given by the position. Beats 0 and 2
wait in a 128-bit holding register for their partner, and the row is written
when the second beat of the pair arrives.

The staging depth follows from the ordering rule. Only one quad per position
can be between dispatch and commit, and 64 rows of 512 bits hold every result
that can exist. Two RAMs of 64 x 256 give exactly that, and a row never needs
to be allocated or checked for space.

At full rate a partition commits one quad every four cycles. Each staging RAM
then takes one write and gives one read every four cycles, which uses half
of its cycles. When a response write and a commit read need the same RAM in
one cycle, the write goes first and the read waits a cycle, so ``rsp_ready``
stays high.

A quad whose four beats are in the RAMs is ready to commit. The partition
commits such quads one at a time. It reads the RAM A row (beats 0 and 1),
then the RAM B row (beats 2 and 3), and each read fills the output queue with
two beats. Byte enables, row and tile come from the commit metadata. The RAMs
do not hold their read data past the following cycle. A row that the queue
could not take because ready was low must therefore be read again.

Commit port timing
------------------

``commit<p>_ready`` must take effect in the cycle in which it arrives, because
the tile buffer has no skid slot. The margin left for the block is derived
below.

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - Clock period
     - 1250 ps
   * - Tile buffer's share (input and output delay)
     - 812 ps
   * - Left for the block
     - 438 ps
   * - After 38 ps setup uncertainty
     - 400 ps
   * - After the 5% derate on the path (400 / 1.05)
     - 381 ps
   * - After about 30 ps for the setup and clock skew of the queue flops
     - about 350 ps

The 350 ps must cover the top's input buffer, the wire through the north
strip to the partition's north edge and the stall logic. Ready therefore
drives only the enables of a two-deep output queue at the partition's north
edge, which holds a current beat and a next beat in flops. The top also
registers each accepted fourth beat beside the port for the commit counter
and the tile handshake, which adds one short branch to the ready net. If you
add any other load to that net, it comes out of the same 350 ps.

Commit data, byte enables, row and tile leave the queue flops, pass one AND
clamp in the north strip and reach the port within the same 350 ps. This is
the 35% of the cycle that the tile buffer leaves for the output.

Throughput and window depth
---------------------------

Each partition commits one 128-bit beat per cycle and a quad is four beats,
so four partitions give one quad per cycle. A partition then receives a quad
every four cycles on average.

The window was sized for residency. At four cycles per entry, 128 entries
cover 512 cycles, which is the longest shader round trip that the requirements
name. The ordering rule sets a limit on the rate that no window depth can
lift. A partition has 64 positions and only one quad per position can be in
the shader, which allows at most 64 quads per partition in flight. A position
is held from dispatch to commit, which is the shader round trip R plus about
20 cycles of pipeline. Full rate needs (R + 20) / 4 quads in flight in every
partition, so it holds only while

   (R + 20) / 4 <= 64, that is R <= 236 cycles.

At R = 512 the block reaches 4 x 64 / 532 = 256 / 532 = 0.48 quads per
cycle. Any design that keeps the ordering rule has this bound. The other
half of the window holds quads that wait on an older quad at their position,
so that younger quads at free positions can still issue.

The sustained workload (``+test=workload``) therefore uses a round trip of
200 cycles and must commit at least 980 quads per 1000 cycles. The run with a
512-cycle round trip (``+test=long_round_trip``) reports the rate that the
rule then allows.

``WINDOW_DEPTH`` is the sizing parameter. The descriptor RAM has 128 rows
and the entry fields are 7 bits wide. You can set the depth from 96 to
128 after the first synthesis to come nearest the estimated size. It is never
raised above 128.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - ``func``, ``func_shd_off``
     - 38 ps
     - 8 ps
   * - ``ctl_clk``
     - ``ctl_clk``
     - 2.5 ns
     - ``func``, ``func_shd_off``
     - 75 ps
     - 8 ps
   * - ``scan_clk``
     - ``clk`` and ``ctl_clk``
     - 10 ns
     - ``shift``
     - 75 ps
     - 8 ps

``ctl_clk`` is divided by two from the core clock outside the block and
enters on its own port, edge-aligned with ``clk``. The AXI port is then timed
against the clock that the master uses. The constraints create both clocks
at their ports with no offset and time them together. Every path between
the domains is then an ordinary path of one ``clk`` period. No exception is
planned between them. The ``ctl_clk`` tree is balanced to the mean insertion
delay of the ``clk`` tree.

Every request from one domain to the other is a four-phase handshake
(request level, acknowledge level). The data that travel with a request,
such as a draw-state row, stay stable from the rise of the request to the
rise of the acknowledge.

In ``shift`` the tester drives both clock ports from one source, and the
scan chains take a lockup latch wherever they cross between the two trees.

Setup is checked at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and
hold at the slow and fast (FF, 0.77 V, 0 C) corners, in every mode.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Levels
     - Rails
     - Settings
   * - ``func``
     - top and partition
     - VDD_SHD and VDD_AON on
     - ``scan_en`` and ``test_mode`` low
   * - ``func_shd_off``
     - top
     - VDD_SHD off
     - ``scan_en`` and ``test_mode`` low, clamps closed, partitions not timed
   * - ``shift``
     - top and partition
     - both on
     - ``scan_en`` and ``test_mode`` high

Resets and power domains
------------------------

Each reset pin passes its own ``tss_reset_sync``, which synchronizes both
assertion and release. Its first two flops close the domain's valid and ready
outputs, and its third flop resets the logic one edge later. No transfer is
then accepted by logic in reset. The interface specification gives the order
edge by edge. All other flops have synchronous reset, because no ASAP7 scan
flop has an asynchronous one.

.. list-table::
   :header-rows: 1

   * - Supply
     - Contents
     - Switched
   * - VDD_AON
     - The top's logic, the bin buffer banks, the draw-state table, the
       clamps, the register block and the power control
     - never
   * - VDD_SHD
     - The four partitions and their 12 SRAMs
     - by the package regulator when the cluster idles
   * - VSS
     - common ground
     - never

Both rails are 0.7 V nominal. The run state in ``tss_power_ctrl`` is on
``clk`` and is reset only by ``rst_n``, and a control reset alone leaves
running partitions untouched. Software requests run and stop through
``tss_regs``. The clamps and the partition resets come from the run state
and change in the same cycle. A partition is in reset whenever its clamps
are closed. The clamp enable is registered again for each partition in the
north and in the south strip. No enable net then reaches more than one
partition's clamps, and each enable register drives only the clamps of one
edge.

The UPF names the two domains, makes the partitions the elements of the
VDD_SHD domain and states the isolation as clamp to 0 on VDD_AON with the
enable from ``tss_power_ctrl``. The clamps are ordinary gates in the top's
RTL, and no other isolation cell is inserted. Both rails have the same
voltage and need no level shifters.

Floorplan
---------

The die is about 340 um wide and 168 um tall, about twice as wide as tall.
From west to east it holds the top's west column, the four partitions with a
channel on each side of every partition, and the control column. A north
strip and a south strip run between the two columns, above and below the
partitions.

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Height
     - Contents
   * - Die edge margin, east and west
     - 2 x 1.5 um
     - 168 um
     - none
   * - West column
     - 45 um
     - 168 um
     - Bin buffer banks, draw-state table and staging words, input register,
       replay, distributor
   * - Channels
     - 5 x 4 um
     - 150 um
     - routing only, no cells
   * - Partitions
     - 4 x 66 um
     - 150 um
     - ``u_partition0`` to ``u_partition3``, west to east
   * - Control column
     - 8 um
     - 168 um
     - Register block, power control, test logic
   * - North strip
     - between the columns
     - 6 um
     - Commit clamps, clamp-enable registers, status and control wiring
   * - South strip
     - between the columns
     - 12 um
     - Shared quad bus, relay registers, shader clamps, clamp-enable
       registers, input buffers

The widths add up to 3 + 45 + 20 + 264 + 8 = 340 um, and the heights to
6 + 150 + 12 = 168 um. Channels stay within the 12 um limit.

Macro placement
~~~~~~~~~~~~~~~

Each ASAP7 memory has all its signal pins on its left edge in M4, and its
supply on M4 stripes across the whole macro. A macro in R0 has its pins
facing west and a macro in MY has them facing east. Every macro keeps a 2 um
keep-out on each side that faces placement rows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Use
     - Place
     - Orientation
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - bin buffer banks A and B
     - west column, north end, stacked and abutting, at the core's west edge
     - MY, pins east
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - draw-state table
     - west column, south end, at the core's west edge, near the south strip
     - MY, pins east
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - staging RAMs A and B
     - partition's east side, stacked and abutting, about 6 um below the
       north edge
     - R0, pins west
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - descriptor RAM
     - partition's south-east corner, near the quad input and the request
       register
     - R0, pins west

Two staging RAMs side by side would be 66.5 um wide and do not fit the 66 um
partition, and they are stacked instead. The band of about 6 um between the
stack and the partition's north edge holds the commit output queue and the
keep-out. The queue is about 310 flops (two beats of 153 bits and their valid
bits). At 0.36 um2 for each scan flop and 54% utilization, with the queue's
multiplexers, that needs a band about 4 um tall across the partition. The
window and scoreboard fill the rows west of the stack and between the stack
and the descriptor RAM.

The four partitions are placed in R0, and each one's pins line up with the
top's ports directly above and below it. The draw-state table's pins face the
column's logic next to the west end of the south strip, where the quad bus
starts.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Top ports
     - Top pin count
   * - North
     - ``commit<p>_*`` above partition p, ``commit_done_valid`` and
       ``commit_done_ready`` above partition 0
     - 4 x 155 + 2 = 622
   * - South
     - ``shader<p>_req_*`` and ``shader<p>_rsp_*`` below partition p
     - 4 x 220 = 880
   * - West
     - bin stream, rasterizer commands, rasterizer quads
     - 200
   * - East
     - AXI, clocks, resets, ``shd_power_good``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 153

The partition has 286 pins on its south edge (quad input, shader request and
response) and 169 on its north edge (commit, ``idle``, ``error``, ``clk``,
``rst_n`` and test). Its north and south pins are on M5, which runs from
north to south. The 66 um edge holds 1375 M5
tracks at the 48 nm pitch, about 4.8 tracks for each south pin. The clock pin
sits in the middle of the north edge, where the top's tree reaches every
partition at the same point.

Layers and strips
~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7, and M8 and M9 carry
only power. ASAP7's M7 is vertical, so the top crosses a partition only from
north to south. Every east-west top net runs in the strips on M4 and M6, with
local wiring on M2 and M3.

The south strip carries about 80 east-west nets: the 64-bit shared quad bus,
a valid and a ready for each partition, and the clamp enables. Its 12 um hold
250 M4 tracks (48 nm pitch) and 187 M6 tracks (64 nm pitch).

.. list-table::
   :header-rows: 1

   * - North strip east-west nets
     - Count
   * - Staging word, word select and strobe to the draw-state staging
     - 36
   * - Draw-state commit handshake and row
     - 8
   * - Partition ``idle`` and ``error``
     - 8
   * - Partition resets and clamp enables
     - 8
   * - Partition scan inputs and outputs, ``scan_en``, ``test_mode``
     - 34
   * - Commit and tile events for the counters and the tile handshake
     - 12
   * - Total
     - 106

The north strip's 6 um hold 125 M4 tracks and 93 M6 tracks, 218 in all, which
leaves room for the top's M6 supply straps.

Utilization
~~~~~~~~~~~

Utilization is the area of the standard cells in the rows divided by the row
area. Every cell counts, including logic, flops, clock gates, lockup latches,
clock tree, repair and hold buffers and tap cells. Filler cells do not count.
The row area is the core less the macros, their keep-outs and the
placement blockages. It is measured for each partition and for the top, and
the target is 54% for both.

The top's rows are the two columns and sized regions of the strips for the
relays, clamps and enable registers. The routing-only parts of the strips and
all of the channels carry placement blockages. The first synthesis fixes the
outline sizes to 54%.

.. list-table::
   :header-rows: 1

   * - Level
     - Row area (estimate)
     - Cell area at 54%
     - Average for the estimated cell count
   * - Partition
     - 9,900 less 3,440 for the staging stack and 440 for the descriptor
       RAM with their keep-outs, about 6,000 um2
     - about 3,200 um2
     - about 0.14 um2 for 24,000 cells
   * - Top
     - 7,560 (west column) less 1,610 for the bin banks and 1,720 for the
       table with their keep-outs, plus 1,340 (control column), about
       5,600 um2 before the strip regions
     - about 3,000 um2
     - about 0.2 um2 for 14,000 cells

These figures are estimates from the outline. Figures from the first
synthesis follow in runs/.

The corrected size, from the release run (runs/release_1_0.rst) with
``WINDOW_DEPTH`` at 128, the bound that the descriptor RAM's 128 rows set:
the partition places 16,127 cells (routed 16,959) against the
specification's estimate of about 24,000, and the top 10,677 (routed 12,655)
against about 14,000. The block places about 75,200 instances with its 15
SRAMs, and routes about 80,500, against the estimate of 110,000. The design
is neither padded nor cut to reach the estimate, and the outline stays the
one fixed at RTL freeze, so both levels place at about 54% and their
utilization holds the difference.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The partition carries its own grid on M1 to M6, with rails along the rows,
straps on M5 and M6 and ``VDD`` and ``VSS`` pins on M6. Its M5 straps also
pick up the SRAMs' M4 supply stripes. The top has the same structure for its
own rows, and above it M7, M8 and M9, which no signal of the top uses over
the partitions (it routes on M2 to M7, and under 200 um of its M7 wire lay
over the partitions in the first full pass). The top grid is sized from the
drop budget below.

The bumps are on a 50 um pitch, in seven columns at x = 30, 80, 130, 180,
230, 280 and 330 um and four rows at y = 9.9, 59.9, 109.9 and 159.9 um: 28
sites, all inside the die. The rows stand symmetric about the die's middle.
The middle rows lie wholly over the partitions in the five partition columns
and carry VDD_SHD there. The outer rows reach over the strips and 4.9 um into
the partitions, and the east column lies over the channel, the control
column and 5.9 um of ``u_partition3``; all those sites carry VSS, which may
stand anywhere. The west column's sites lie over the west column alone and
carry VDD_AON and VSS in turn, the VDD_AON ones over the draw-state table and
the second bin bank.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 30
     - 80
     - 130
     - 180
     - 230
     - 280
     - 330
   * - 159.9
     - VSS
     - VSS
     - VSS
     - VSS
     - VSS
     - VSS
     - VSS
   * - 109.9
     - VDD_AON
     - VDD_SHD
     - VDD_SHD
     - VDD_SHD
     - VDD_SHD
     - VDD_SHD
     - VSS
   * - 59.9
     - VSS
     - VDD_SHD
     - VDD_SHD
     - VDD_SHD
     - VDD_SHD
     - VDD_SHD
     - VSS
   * - 9.9
     - VDD_AON
     - VSS
     - VSS
     - VSS
     - VSS
     - VSS
     - VSS

That gives 10 VDD_SHD, 2 VDD_AON and 16 VSS bumps; the first full pass had
21 sites in three rows, with a VDD_AON bump over the east column that reached
5.9 um into ``u_partition3``. No VDD_AON bump now stands over a partition.

A bump's 16 um pad lands on every M9 strap of its net that it covers, over
the whole length that it covers, and sign-off's analysis is fed there:
``scripts/bump_sources.py`` writes those feed points from the routed DEF.
The first full pass fed each bump at one point on one strap.

Drop budget
~~~~~~~~~~~

The budget is the top's share at the workload's own power, 11.2 mV (1.6% of
0.7 V, the 2.0% share at 1.25 times that power). The rails' currents follow
from the workload power of the first full pass (partition 26.2 mW a copy,
top 21.7 mW):

.. list-table::
   :header-rows: 1

   * - Rail
     - Current at 1.0x
     - At 1.25x
     - Bumps
     - At 1.25x a bump
   * - VDD_SHD
     - 150 mA
     - 187 mA
     - 10
     - 19 mA
   * - VDD_AON
     - 31 mA
     - 39 mA
     - 2
     - 19 mA
   * - VSS
     - 181 mA
     - 226 mA
     - 16
     - 14 mA

The technology LEF states no resistance. The kit's RC settings give each
layer's resistance per um at its least width, which the drop analysis
takes: 0.40 ohm a square on M7, M8 and M9 (0.46 on M5, 0.38 on M6), 8.2 ohm
a cut on V6 and V7, 6.3 on V8, 11.8 on V4 and V5.

The budget's shares at 1.0x, with the sizes that meet them:

- Landing, 1 mV: at 15 mA a bump the pad must reach at least two straps
  over 16 um each (a 2.0 um M9 strap is 3.2 ohm over 16 um; fed along its
  length it costs a quarter of that, shared by the straps).
- M9 and M8, 5 mV: a bump spreads into a mesh of sheet resistance
  R = 0.40 x pitch / width for each net and direction. The spreading drop of
  a bump of radius 8 um that feeds a 50 um by 50 um cell is about
  R / (2 pi) x ln(25 / 8) x I, so 5 mV at 15 mA needs R below about 1.8 ohm:
  the widest strap of the kit (2.0 um on M8 and M9) at 6.4 um between the
  two nets of a pair, where the first pass had 1.6 um at 12.8 um (3.2 ohm).
- M7 and the via stack down to the partitions' M6 pins, 3 mV: over the
  partitions M7 carries VDD_SHD and VSS straps of 0.544 um at 2.16 um, a
  V6 array to every M6 pin that it crosses every 2.16 um and a V7 array to
  every M8 strap of its net; the first pass had them at 10.8 um.
- The top's own M5 and M6 straps and the SRAMs' M4 pins, 2 mV in the west
  column.

Over the partitions the M8 and M9 tracks carry VSS on every other track,
as in the columns, and VDD_SHD and VDD_AON share the rest. VDD_AON crosses
the partitions on twelve M8 straps from the west column's bumps to the
control column and on two M9 straps a partition down to the strips, which
have only one or two M8 straps of their own: fed from the west alone along
their own straps they would drop some 25 mV. The rest of those M9 tracks
carry VDD_SHD, so that each VDD_SHD bump lands on two or three straps.
``flow/riesa_tss/pdn.tcl`` builds the grid, and runs/ir_top.rst records the
runs that measured it, segment by segment.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% on each of VDD_SHD, VDD_AON and VSS at 1.25 times the
worst-load power. The two levels' drops add, and the limit is shared out as
1.0% for the partition and 2.0% for the top. The analysis runs at the
workload's own power, and both shares are divided by 1.25 for it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25x
     - Limit at 1.0x
     - At 0.7 V
   * - Partition
     - 1.0%
     - 0.8%
     - 5.6 mV
   * - Top
     - 2.0%
     - 1.6%
     - 11.2 mV

The worst load is the sustained workload with every quad shaded at four
samples. The SRAMs are counted at one access per cycle: 2.5 mW for the
128x64, 3 mW for the 256x64 and 6 mW for the 64x256. That is 14.5 mW in
every partition and 12 mW at the top. These powers are estimates of the
requirements and not figures of the macros. Sign-off adds them to the power
that the macros' own views give at the workload (about 2.3 mW for each of
the top's SRAMs), so the analysis counts each SRAM above the estimate, and
its drop errs high.

Scan
----

The design has full scan with clock gating. Every clock gate's test enable
is ``scan_en`` or ``test_mode``, and the SRAM wrappers hold the chip enables
off while ``scan_en`` is high. The SRAMs are not in the chains.

Each partition has four chains of equal length, stitched in placement order
after a first global placement, on its ``scan_in[3:0]`` and
``scan_out[3:0]``. The top has four chains of its own. That makes 20 chains
at the top's ports. Partition chains contain only ``clk`` flops. A top chain
takes its ``clk`` flops first and its ``ctl_clk`` flops after them, and
crosses between the two trees once. A negative-level lockup latch (DLLx1)
clocked like the flop before it sits at that crossing and at any other. No
chain mixes clock edges, because the design uses only rising edges.

A partition chain holds a quarter of the partition's scan flops, and a top
chain a quarter of the top's. Lockup latches add no shift cycle. All 20
chains shift together, so the longest chain times the shift period is the
time to load one pattern. Figures from the first synthesis follow in runs/.

ASAP7's scan flop gives only QN. Every flop passes on its state inverted, and
the shift simulation accounts for that.

Spare cells
-----------

Each level carries spare cells in its base layers, so that a later fix of a
few gates can be made in metal alone. They stand in clusters of ten cells:
two NAND2, one each of NOR2, AOI21, OAI21, XOR2, an inverter and a buffer in
the level's main flavour, one scan flop of the design's register type
(SDFHx1, RVT) and a tie cell that holds every logic input and the flop's D
low. The logic outputs are open.

Clusters are counted by region. The partition, on VDD_SHD, has nine spread
over its rows in three bands of equal row area, each cut into three pieces
of equal row area, and one beside each of the commit output queue, the
dispatch select and the scoreboard, found by their cells' names after the
first global placement. The top, on VDD_AON, has one in the west column,
one in the control column beside the register block and the power control,
and one in each north and south band, where the clamps and their enable
registers sit. That makes 120 cells in the partition and 100 at the top,
0.7% and 0.9% of each level's placed cells (run ``spares_first``).

The clusters are placed after the first global placement and fixed there,
before the chains are stitched. The logic and tie cells are kept from
timing repair. The spare flops are left free for the tree builder, and are
scan flops on their region's chain, each on the clock of the registers
around it (``clk`` in the partition, and at the top the clock of its
stretch of the chain), so that no chain gains a clock change or a lockup
latch. The chains stay balanced with the spares in them. A later change
rewires only a flop's D and its output, never the chain or the tree.

A cluster takes 1.15 um2. The floorplan adds the clusters' area to each
region before it sizes the rows: at the top each band or column grows by
its cluster, and in the partition, whose outline is fixed, the area counts
against the frozen outline's utilization ceiling. The flow's final stage
checks that every spare came through repair, the tree and routing, and
writes the level's spare list, which the hand-off carries.

Other targets
-------------

SLVT cells are at most 25% of the cells at each level, to keep within the
package's thermal budget. The four-state isolation simulation, in which every
partition output is forced unknown under isolation, must leave no top flop
or output unknown.

Leakage recovery
----------------

The layout's timing repair leaves faster cells than the final timing needs,
so a last stage on the routed database (``9_recovery``, after the routed ECO)
swaps cells to a slower threshold flavour of the same cell: SLVT to RVT or
LVT, and LVT to RVT. ASAP7's flavours of a cell have the same size, pins and
pin shapes and differ only in their threshold layers, so the stage changes
masters alone. No cell moves and no wire is routed again. The finish stage,
the partition's final timing views, the hand-off views and the GDS all come
from its database.

The stage times every mode at both corners on its own extraction, as the
routed ECO does. It tries the cells from the most setup slack down, each to
its slowest twin first, and keeps a swap only where the paths through the
cell keep the level's setup margin (5 ps in a partition, 2 ps at a top,
runs/margins.rst), the worst setup stays at the margin (or
where it was, if below it), and the worst hold and slew do not get worse.
A slower flavour has smaller input pins, so the cells that drive it speed up
their other branches: each of them must keep its hold slack, or the hold
margin. The stage fails when, after it, setup is under that floor, hold is
worse than before, a slew, load or fanout violation has been added, or a
cell has moved.

These cells keep their flavour: the clock trees, registers and clock gates,
hold cells, tie cells, dont_touch cells (the spares among them), the cells
on the nets kept free of hold cells, cells with no timed path (such as the
drivers of nets that the test pins hold constant, whose slew only sign-off
reads), and every cell on the nets between a level's ports and its
registers. The top is closed on the arcs of the partition's timing views,
not on the partition's port budgets, so the partition keeps its port paths,
and the top is placed, clocked and routed against the partition's views of
its routed ECO and takes the final views from its own routed ECO on. At the
top, the port budgets' reference still moves between the first and second
reading of the constraints in a session, so a port path judged in one
reading could lose its margin in the other; the top keeps its port paths
too.

``flow/common/power.tcl`` reports the power of each level at the routed ECO
and after the recovery, at the typical corner of sign-off's power check, in
the functional mode. It sets every input to the timer's default activity
and propagates it through the logic, where sign-off simulates the workload,
so its leakage compares closely with sign-off's and its internal and
switching power do not. runs/leakage.rst gives the figures of both grades.

Speed grade: 1 GHz
------------------

The block has a second speed grade with the core clock at 1 GHz. It is a
drop-in for the 800 MHz grade: the same RTL, outline, pins, bump sites, UPF
and scan architecture, so that a chip can take either grade into the same
place. Its levels are ``tss_partition_1ghz`` and ``riesa_tss_1ghz``, with
the modes, clocks and port names of the 800 MHz grade. ``make GRADE=1ghz``
(or the ``-1ghz`` targets) builds it from the same scripts into
``build/1ghz``. Its settings file, ``flow/grades/1ghz.tcl``, holds what
differs in the flow, and ``constraints/<level>_1ghz/`` its constraints.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The neighbouring blocks run on the same clocks as this one, so every port
keeps its share of the cycle. ``ctl_clk`` stays the core clock divided by
two, edge-aligned, so the register port's master runs at 500 MHz. The
commit ports keep the tile buffer's share, 812 of 1250 ps, which is 650 ps
of 1000. Clock uncertainty stays the same in picoseconds, because the clock
source and its jitter do not change with the grade. A chip that uses this
grade must provide both figures.

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz grade
     - 1 GHz grade
   * - ``clk``, ``ctl_clk``
     - 1250 ps, 2500 ps
     - 1000 ps, 2000 ps
   * - ``scan_clk`` on both clock ports
     - 10 ns
     - 10 ns
   * - Setup uncertainty, ``clk`` and ``ctl_clk``
     - 38 ps, 75 ps
     - 38 ps, 75 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - Commit ports
     - 812 ps
     - 650 ps
   * - Rasterizer ports (45%)
     - 563 ps
     - 450 ps
   * - Shader ports (50%)
     - 625 ps
     - 500 ps
   * - Bin stream (40%)
     - 500 ps
     - 400 ps
   * - Register port (50% of ``ctl_clk``)
     - 1250 ps
     - 1000 ps
   * - Scan ports in the functional modes (50%)
     - 625 ps
     - 500 ps

The partition's pins keep the 800 MHz grade's allowances between the top's
ports and the pins: an input arrives 70 ps after the top's budget, and an
output must leave 60 ps before it. Inputs from the top's own registers keep
their absolute figures.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - 800 MHz grade
     - 1 GHz grade
   * - ``commit_ready``
     - 950 ps
     - 755 ps (below)
   * - Commit outputs
     - 872 ps
     - 710 ps
   * - ``req_ready``, ``rsp_valid``, ``rsp_data``
     - 695 ps
     - 570 ps
   * - ``req_valid``, ``req_data``, ``rsp_ready``
     - 685 ps
     - 560 ps
   * - ``quad_valid``, ``quad_data``
     - 500 ps
     - 400 ps
   * - ``quad_ready``, ``idle``, ``error``
     - 625 ps
     - 500 ps
   * - ``rst_n``
     - 120 ps
     - 120 ps
   * - Scan ports
     - 625 ps
     - 500 ps

Commit ready
~~~~~~~~~~~~

The commit ready arrives 650 ps into the 1000 ps cycle, and 312 ps remain
after the setup uncertainty, against 400 ps in the 800 MHz grade. They
cover the top's input buffer, the clamp and the wire into the partition's
north edge, and in the partition the stall logic and the output queue's
enables. No hold cell may stand on the ready net between the top's port
and the partition's pin, at either level: a hold cell there would come out
of the same 312 ps. Hold is padded only on the short branches behind the
pin, inside the partition, with 50 ps more margin than on the partition's
other inputs, so that the top needs none (``input_hold_margins`` and
``hold_free_ports`` in the grade's settings).

The partition's budget on ``commit_ready`` comes from where the top's own
layout delivers the ready against the partition's view. At the grade's
first global route that was 744 ps after the top registers' mean clock:
650 ps of budget, 64 ps through the port, the input buffer and the clamp,
and 30 ps that the top reads against the view beyond what the partition
reads alone, which is the 5% derate on the top's 615 ps clock tree. The
partition's budget is 755 ps, 11 ps above that arrival, and leaves the
partition 207 ps after the setup uncertainty.

The pin's setup and hold fall on the same three gates in the partition, so
only the clocks can move the ready's window at the pin. In both grades the
clock tree stage judges each partition's lag behind the top registers' mean
clock at the fast corner and fails when one lands outside the window from
-25 to -1 ps. A partition that comes earlier than the window gets balance
buffers, the last of them trimmed to the delay cell that lands nearest -13
ps. runs/ready_lag.rst derives the window, and runs/grade_commit_ready.rst
records the ready's paths with the cells on them from release 1.1.

Threshold flavours
~~~~~~~~~~~~~~~~~~

In the 800 MHz grade most cells are RVT, and the partition's worst path
takes about 1160 ps of the 1250 ps cycle; at 1 GHz it must take at most
962 ps. The grade synthesizes against the 1000 ps clock with LVT as the
logic's flavour and SLVT on the critical cones, priced to stay well inside
its 25% of the cells. Registers stay RVT, because a faster register
launches earlier at the fast corner and every hold path, the scan links
included, pays for it. The layout's repair may then size cells into any
flavour, and takes most of the logic back to RVT where paths have room
(runs/grade_flavours.rst). A register flavour other than RVT needs a report
of the grade that names the path; none did.

Hold cells are counted by the class of path they pad, as in the 800 MHz
grade, against a count planned before the grade's first full run
(runs/hold_buffers.rst).

SRAM power and the drop budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs keep their energy per access, so at one access per cycle their
power for the drop analysis rises with the clock: 3.125 mW for the 128x64,
3.75 mW for the 256x64 and 7.5 mW for the 64x256. That is 18.1 mW in every
partition and 15 mW at the top. The drop limits and their split between the
levels are those of the 800 MHz grade: 1.6% at the top and 0.8% in the
partition at the workload's power, 3% at 1.25 times it over both.

The workload's power rises with the clock and with the leakage of the
faster flavours. Scaled by 1.25, the 800 MHz grade's worst pins come to
1.70% on VDD_AON (the north strip's east end, fed from the west column's
bumps some 270 um away), 1.74% on VSS and 1.54% on VDD_SHD (at the
partitions' pins), against 1.6%.

At the grade's workload the block draws about 160 mW: 33.1 mW in each
partition on VDD_SHD and about 27 mW of the top's own on VDD_AON. The rails'
currents and the top's share of the drop at 1.0x follow.

.. list-table::
   :header-rows: 1

   * - Rail
     - Current at 1.0x
     - At 1.25x
     - Bumps
     - At 1.0x a bump
     - Top's share at 1.0x
   * - VDD_SHD
     - 189 mA
     - 236 mA
     - 10
     - 19 mA
     - 11.2 mV
   * - VDD_AON
     - 39 mA
     - 49 mA
     - 2
     - 20 mA
     - 11.2 mV
   * - VSS
     - 228 mA
     - 285 mA
     - 16
     - 14 mA
     - 11.2 mV

With 25% more current through the same bumps, each rail's path from its
bumps to its worst pin must lose a fifth of its resistance. The grid keeps
every bump and its net, and changes only what lies on those paths:

- VDD_AON reaches the strips and the control column only from the west
  column's two bumps, across the partition row on M8 and down to the strips
  on two M9 straps a partition. The strips' own east-west supply was one M8
  strap each. The columns' second M8 strap in each strip now runs across
  the partition row (the south strip's on VDD_AON, the north strip's on
  VSS), and VDD_AON takes every M8 track over the partitions that the grid
  generator leaves empty, which doubles its east-west metal there.
- VSS reaches a partition's middle from the bump rows at the partition's
  north and south edges, 75 um away. Over the partitions the grid generator
  drew VSS on every other one of its M9 tracks only, so VSS had half the
  vertical M9 of VDD_SHD. VSS now takes those empty M9 tracks.
- VDD_SHD and VSS both reach the partitions' M6 pins through M7, which over
  the partitions is now 0.608 um wide every 1.664 um (the widest M7 strap
  that the kit allows at an odd number of minimum widths), with a via stack
  to the pins at every crossing.

runs/grade_ir.rst records the measured drops of each step. The 800 MHz
grade keeps its own grid.

Revision 2
----------

Revision 2 changes three functions of both grades after release 1.3, in
metal alone, and is released as 1.4. No cell is added, removed, moved or
resized, and every level keeps the base layers of release 1.3. The RTL,
bench and scripts of revision 1 stay as they are, so that make still
rebuilds release 1.3 exactly. The interface specification lists what you
see at the ports and registers under Revisions.

.. list-table::
   :header-rows: 1

   * - Change
     - Levels
     - Revision 2
     - Reason
   * - Power-good qualification
     - top, ``clk`` (``tss_power_ctrl``)
     - ``OFF`` leaves for ``RUN`` only after ``shd_power_good`` has been
       high for 32 cycles (16 in revision 1). A fall before then starts the
       count again.
     - VDD_SHD must settle at the farthest partition before the partition
       leaves reset, which takes longer than 16 cycles of the 1 GHz grade.
   * - Revision field
     - top, ``ctl_clk`` (``tss_regs``)
     - ``ID`` reads 0x7553_0002, and bits 7:0 are the revision
     - Software must tell the revisions apart.
   * - Commit row order
     - partition (all four instances) and top
     - ``commit_row`` is ``{pixel, position}``, with the pixel in bits 7:6
     - The tile buffer's bank takes the pixel as the row's high bits, so
       that the four beats of a quad go to four sub-banks.

Source and synthesis
~~~~~~~~~~~~~~~~~~~~

The change is a patch of the RTL and the bench (``eco/eco1.patch``), which
make applies to a copy (``make eco1-source``). The patched RTL is
synthesized as it stands (``make synth-eco1``), and sign-off's equivalence
check compares each changed layout with that netlist. The bench and
sign-off's RTL checks read the patched copy. The patched RTL is written in
the form of the gate-level edit, with the same registers and the same
structure, so that the layout and the RTL can be compared register by
register.

Power-good count
~~~~~~~~~~~~~~~~

In revision 1 a five-bit count steps while the synchronized power good is
high, and its bit 4 (``power_good_count[4]``) is the qualifier that the run
state reads. The run state's next value reaches the clamp-enable registers
of every band, and in release 1.3 the 1 GHz top has +2.9 ps of setup on
that path, its least. A sixth count bit as the new qualifier would have to
be a spare flop, placed where the release left it, and its wire would join
that path.

Revision 2 keeps bit 4 as the qualifier, in its place. The spare flop
becomes a new lowest bit (``power_good_phase``), which toggles while power
good is high and clears while it is low. The five existing bits step only
when it is set, so bit 4 rises after exactly 32 cycles. The spare flop then
lies only on the count's own paths, which have most of a cycle. The
qualifier and the synchronized power good each gain only one spare gate's
input. At the top the flop is the spare flop of south band 0, the nearest
``clk`` spare flop to the power control as the release placed it. The
control column's spare flop is on ``ctl_clk`` and cannot take the count.
Three spare gates of the same cluster form the flop's next state and the
count's step.

Commit row order
~~~~~~~~~~~~~~~~

In revision 1 the commit engine forms the row as ``{position, pixel}``, and
the output queue holds it that way. Two places read the pixel from the
row's low bits. The partition's retire compare finds a quad's fourth beat at
the head of the queue, and the top's fourth-beat detection drives the tile
tracker (``commit_done_valid``, ``QUADS_COMMITTED`` and the limit of two
open tiles).

Revision 2 swaps the two fields only at the partition's port. The queue
keeps ``{position, pixel}`` and the retire compare reads it as before. The
output buffer of ``commit_row[j]`` takes queue bit (j + 2) mod 8 in place
of bit j, so the partition's change is a rewire of eight buffer inputs with
no spare. At the top the fourth-beat gates move their inputs from
``commit<p>_row[1:0]`` to ``commit<p>_row[7:6]``, again with no spare.
Those row nets gain that load and are timed again.

Both readers must move together with the port. Had the top stayed on bits
1:0, a one-quad tile at position 0 would give the rows 0x00, 0x40, 0x80 and
0xC0, the top would see no fourth beat, ``commit_done_valid`` would never
rise and the replay would stop at two open tiles. A quad at position 3
would be counted four times.

ID register
~~~~~~~~~~~

The new value differs from the old one in bits 0 and 1. The register block
loads the constant into the read data register when ``ID`` is read, and the
spare clusters carry a tie-low cell only, so no spare can supply a new
constant one. The change is therefore made in the read data's logic for the
two bits, on the spares nearest each bit. At 1 GHz the load path of bit 1
has no room for a spare, and the one enters through that bit's hold term,
which arrives early. The edit lists give both forms gate by gate.

Edits
~~~~~

Each level of each grade has its own edit list, ``eco/eco1_<level>.edits``
and ``eco/eco1_<level>_1ghz.edits``. A ``connect`` line moves one pin from
one net to another and a ``net`` line makes a new net. Each group of lines
has a short comment that says what it does.

The edit stage (``flow/common/eco_edit.tcl``) runs on the routed database of
a rebuild of release 1.3 that passes sign-off's ``rebuilt`` check against
the committed digest. It finds every instance and net by name, never by
coordinate, and checks that each pin is on the net that the list names
before it moves it. It fails when an edited net is left with other than one
driver or with no load. The partition is changed first. The top is changed
on its own rebuild and is read with the changed partition's abstract and
timing views.

New logic goes on the spares nearest the logic that it joins, of the kind
that it needs. A register goes only on a spare flop of the same clock. Only
the flop's D leaves the cluster's tie net, and the new loads join its QN
net, so its clock, scan enable and chain links stay, and no chain or clock
tree changes. A cell that a change leaves without loads keeps its place,
with its inputs tied as a spare's are. Revision 2 leaves no such cell,
because every net that loses a pin keeps a load, as the edit stage checks.

Routing the edited nets
~~~~~~~~~~~~~~~~~~~~~~~

Only the nets that the edits change are routed again. Every other net keeps
its wiring, the clock nets included, and M8 and M9 are not touched. The
flow's routed ECO stage cannot serve here. It removes the fill, routes the
whole design again and fills again, and the router moves neighbours and
clock trunks. A moved trunk would shift a partition's clock lag against the
commit ready pins, where no hold cell may be added.

The edited nets are therefore routed in a router session of their own
(``flow/common/eco_route.tcl``), which starts from the edited DEF. Every
other net is held there as fixed special wiring, shape by shape, which the
router keeps as obstructions. The session routes the edited nets on the
level's signal layers. It fails when the held wiring, a cell or the pins of
an edited net have changed, when an edited net is left without wire, and on
a routing violation. ``scripts/def_splice.py`` then copies the edited nets'
wiring into the edited DEF. It fails when anything outside that wiring
differs from the edited DEF, and it lists the layers of each edited net,
because each layer is a mask to make.

The final stages read the spliced DEF and write the level's database,
netlist, parasitics, GDS, base-layer digest and spare list, with a ``used``
column that marks each spare that the change took. The partition's timing
views are written at each corner in a session of their own. No stage after
the edit repairs anything. Timing, slew and hold are repaired only by the
routing of the edited nets and by spare cells, so a miss is fixed in the
edit list.

Sign-off
~~~~~~~~

Each changed level has a sign-off configuration of its own.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Level
     - Reads
   * - ``tss_partition_eco1``
     - 800 MHz partition
     - the patched design, its synthesis and the changed layout
   * - ``riesa_tss_eco1``
     - 800 MHz top
     - the same, with the changed partition's views and sign-off report
   * - ``tss_partition_1ghz_eco1``
     - 1 GHz partition
     - the patched design, its synthesis and the changed layout
   * - ``riesa_tss_1ghz_eco1``
     - 1 GHz top
     - the same, with the changed partition's views and sign-off report

``make eco1-configs`` writes each configuration from the level's revision 1
configuration (``scripts/eco_config.py``), and ``make check-eco1-configs``
fails when a committed one is out of step with its source or its edit list.
Each includes the level's locked limits unchanged and adds the targets
below.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - Base layers, clock tree, pins and outline as in the rebuild, and M8
       and M9 untouched
     - ``frozen``, against the rebuild's final DEF
   * - No cell added, removed, moved or resized
     - goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``cells_resized``, each at most 0
   * - No more nets routed again than the edit list names
     - goal ``nets_rerouted``, counted from the edit list
   * - The changed layout's base-layer digest equal to release 1.3's
     - ``rebuilt``, against ``signoff/base/<level>.digest``
   * - Every check of the level within its locked limits
     - ``SIGNOFF PASS``

``make checks-eco1`` runs every own check on the changed layouts: the scan
shift through every chain with the used spare flop in it, the reset and
isolation simulations, flat timing, the SLVT share, the drop per rail, the
ready path and the floorplan. ``make signoff`` of a grade builds both
revisions and runs both revisions' configurations and own checks.

Timing watch points
~~~~~~~~~~~~~~~~~~~

The change must keep two paths of the 1 GHz top that have little room in
release 1.3.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3
     - Why it is at risk
   * - Run state's next value to the clamp-enable registers of every band
     - setup +2.9 ps
     - The power-good qualifier and the synchronized power good feed it.
       Bit 4 stays in place, and each of the two gains one spare gate's
       input.
   * - Commit ready, from each top port to its partition's pin
     - hold +2.4 ps (partition 0)
     - No hold cell may stand on it. The frozen clock tree keeps each
       partition's lag.

``make eco1-timing`` reports each level before the change (release 1.3's
routed layout) and after it: the worst setup and hold of each mode and
corner, the setup and hold at each clamp-enable register, the commit ready
from each port to its partition's pin, and the worst paths through each
edited net. Slack that the change costs outside its own paths is reported
against release 1.3's. The run record Revision 2 layout gives the figures.

Verification
~~~~~~~~~~~~

The patched bench tests each change directly. Sign-off's function checks
allow a bench of twelve runs, which revision 1 already fills, so the
patched bench keeps those twelve and carries the new checks inside them.
``+test=power_cycle`` runs the 31-cycle and the 32-cycle case after its own
steps, each from a core reset, and ``+test=tiles`` begins with the row
order checks and the one-quad tiles. The same checks also run alone as
``+test=power_good_31``, ``+test=power_good_32`` and ``+test=row_order``,
and ``+test=registers`` reads the new ``ID``.

- Power good high for 31 cycles and then low. At every edge the clamps
  stay closed and the partitions stay in reset. ``ERROR.POWER_LOST`` and
  ``STATUS.RUN_REQUESTED`` can only be read over AXI, so the bench reads
  them back to back throughout, about every 17 cycles, and finds the one
  clear and the other set. Both are sticky, so a change between reads shows
  at the next. Revision 1 opens at 16 and then loses power, so a check of
  the end state alone would pass on it.
- Power good high for 32 cycles. The clamps are still closed one edge
  before the stated edge and open at it, and a drop at any count starts the
  count again.
- ``ID`` reads 0x7553_0002.
- Every place in the bench that decodes a row takes the new order, and the
  reference model's row check is the one that fails on the old order.
  One-quad tiles at positions 0 and 3 check ``commit_done_valid`` and
  ``QUADS_COMMITTED``.

``make bench-eco1`` runs the patched bench on the patched RTL, and CI runs
it on every landing, so that the patch cannot fall out of step with the
RTL. ``make bench-eco1-rev1`` runs the patched bench on revision 1's RTL and
passes only when each new or changed test fails there. ``make
eco1-mutants`` mutates each changed RTL line (``scripts/eco_mutants.py``),
and the sign-off runs must catch every mutant. CI runs all three. Sign-off's
``gatesim`` check runs the patched bench on the patched synthesis and on
each changed netlist.

Compact derivative
------------------

A later chip's slot for the block is about 10% smaller than the released
outline. The compact derivative lays the block out again on all layers at
the 800 MHz grade, with revision 2's function, in an outline of at most
8,900 um2 a partition and 52,500 um2 at the top (the specification's
``die_area_um2`` goals), and is released as 1.5. Its clocks, modes, ports,
constraints, UPF, memories and routing layers are the 800 MHz grade's, and
software sees revision 2 (``ID`` 0x7553_0002). Everything released stays
as it is and keeps passing: release 1.3's base of both grades and revision
2 of both grades, their configurations, scripts and settings.

``make GRADE=compact`` builds it into ``build/compact`` from the patched
copy that revision 2's make already writes, with the 800 MHz grade's
constraints. Its settings stand in ``flow/grades/compact.tcl``, read over
the 800 MHz grade's: the utilization target of 66% and the ceiling of 68%,
the outlines, the bump map (``flow/grades/compact_bumps.csv``), the
floorplan check's target, the setup reserve, the lag window, the top's grid
sizes and the spare list's marks. The settings that the released levels
share (the 54% target and 56% ceiling in ``flow/common/settings.tcl``) are
not edited, since they size the released partition's queue band and the
top's rows.

Outline
~~~~~~~

The outline follows from the first compact synthesis of revision 2 (13,437
cells in the partition, 6,266 at the top) and the rows that it needs at
66%, each level's growth from the scan netlist to placement counted as in
the released levels (6% in the partition, 11% at the top).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Logic to place, scan swap and spares included
     - 2,751.6 um2
     - 424.7 um2 in the west column, 26.4 um2 in the control column,
       29 to 294 um2 in each strip band
   * - Rows needed at 66%
     - 4,419.3 um2
     - 714 um2 in the west column (a strip 4.27 um wide beside the SRAM
       stack)
   * - Fixed parts
     - SRAM keep-outs 4,090.7 um2; height 149.58 um (147.42 um of core)
     - four partitions with a 4.32 um channel each side; strips 11.88 um
       (south) and 6.21 um (north); the west column's SRAM stack, 33.25 um
       wide with a 4.32 um keep-out
   * - Derived
     - width 59.454 um at the fixed height
     - west column 42.336 um, control column 6.48 um
   * - Taken
     - 59.184 x 149.58 um, 8,852.7 um2
     - 308.880 x 169.830 um, 52,457.1 um2
   * - Released
     - 66.096 x 149.58 um, 9,886.6 um2
     - 340.848 x 169.830 um, 57,886.9 um2

Outlines are whole multiples of the 0.432 um outline grid. The derived
partition width rounds up to 59.616 um, 8,917 um2, over the goal, so the
floorplan stage takes the widest grid width within it, 59.184 um, and its
ceiling check holds the rows that this leaves (66.6% at placement against
the 68% ceiling). At the top the four partitions give up 27.6 um of width,
the west column 3.0 um (its logic strip narrows from 5.29 to 4.77 um) and
the control column 1.3 um (its rows stay 2.16 um wide); the width is the
largest within 52,500 um2. The partition keeps the released height and
gives up width, so the top keeps its height of 169.83 um, the west
column's three SRAMs in one stack, and four bump rows.

Partition shape and the staging stack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's floorplan stage derives the width at the fixed height when
the settings give one (``fixed_die_height``), and otherwise keeps the
released rule, a fixed width and a derived height checked against the
frozen one. The data flow, macro order and orientation, pin edges and pin
order, keep-outs and queue band are the released ones. The cut narrows the
rows west of the staging stack, which all 1,024 data pins of the two
staging SRAMs face, from 26.8 to 19.9 um (31.1 to 24.2 um with the
keep-out).

``make GRADE=compact partition-congestion`` routes the first placement
globally twice and counts the overflow in the band west of the stack
(``scripts/route_congestion.tcl``). The first routes, with no rip-up round,
end with 341 tracks of overflow on 287 gcell edges, 209 of those tracks in
the band, the tightest gcell (160%) on the SRAMs' pin edge; the released
partition's first routes end with 1,131 tracks, 488 in the band. The full
route ends with no overflow, and its tightest area, 117% of what detailed
routing can fill, lies in the band (released 118%); 5.5% of the die is
above 100% (released 4.4%). No change to the partition's floorplan was
needed, and the routed partition has no router violation.

Bump map
~~~~~~~~

The bumps keep the 50 um pitch, the rows at y = 9.9, 59.9, 109.9 and 159.9
um, and the released rule per region: VDD_SHD and VSS over the partitions,
VDD_AON and VSS elsewhere, VDD_AON never over a partition, every pad inside
the die. The die, 308.88 um wide, holds six columns at x = 30, 80, 130,
180, 230 and 280 um (a seventh would reach past the east edge), so it loses
the released east column of sites. The column at x = 30 lies over the west
column and the other five over the partitions.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 30
     - 80
     - 130
     - 180
     - 230
     - 280
   * - 159.9
     - VSS
     - VSS
     - VSS
     - VSS
     - VSS
     - VSS
   * - 109.9
     - VDD_AON
     - VDD_SHD
     - VDD_SHD
     - VDD_SHD
     - VDD_SHD
     - VDD_SHD
   * - 59.9
     - VSS
     - VDD_SHD
     - VDD_SHD
     - VDD_SHD
     - VDD_SHD
     - VDD_SHD
   * - 9.9
     - VDD_AON
     - VSS
     - VSS
     - VSS
     - VSS
     - VSS

That gives 10 VDD_SHD, 2 VDD_AON and 12 VSS bumps against the released 10,
2 and 16. The four sites lost are the east column's, all VSS.

Drop budget and grid
~~~~~~~~~~~~~~~~~~~~

The limits and their split are the 800 MHz grade's: 0.8% in the partition
and 1.6% at the top at the workload's power, 3% on each rail at 1.25 times
over both levels. The workload's power is about the released one (128.0 mW
at the compact top, 26.6 mW a partition, sign-off ``power``), so the rails
carry about the released currents: some 150 mA on VDD_SHD over 10 bumps,
31 mA on VDD_AON over 2, and 181 mA on VSS, now over 12 bumps, 15 mA a bump
at 1.0 times and 19 mA at 1.25 times (11 and 14 mA released).

The grid keeps the released layers: the partition's own grid on M1 to M6,
and at the top M5 to M7 straps with the M8 and M9 mesh. The partition's
grid is the released one on a narrower die and reads 0.48% (VDD) and 0.46%
(VSS) against 0.8%. At the top, the released grid read VSS at 1.80% in the
middle of ``u_partition2`` on the first routed compact top, 75 um from the
VSS bump rows at the partitions' north and south edges, since the lost
sites were all VSS; VDD_AON and VDD_SHD read 1.25% (run ``compact_1``).
The straps are therefore sized again on the same layers, with the sizes
that carried the 1 GHz grade's VSS from 1.74% to 1.48% on the same paths
(runs/grade_ir.rst): VSS on the mesh's empty M9 tracks over the
partitions, VDD_AON on its empty M8 tracks, the columns' strip straps
carried across the partition row, and M7 over the partitions 0.608 um wide
every 1.664 um. On the compact's narrower row the new VDD_AON M8 straps
ended 0.884 um short of the control column's VSS straps on the same
tracks, and the grid step pulls those ends back to the 1.0 um wide-metal
spacing. The routed top then reads VDD_AON 1.02%, VDD_SHD 1.19% and VSS
1.34% at 1.0 times, and ``check-ir-rails`` gives the sum of both levels at
1.25 times (run record Compact derivative).

Clock lag window and the ready pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commit ready path keeps no hold cell on the net from the top's port to
the partition's pin (design review row 23), so the pin's hold at the fast
corner comes from the partition's clock lag behind the top registers' mean.
Both levels are laid out again, so the window is taken again from the
compact's own layouts, before the top's first tree:

- ``scripts/ready_lag_estimate.tcl`` (``make GRADE=compact
  ready-lag-estimate``, which the top's tree stage runs first) reads the
  top's placement with ideal clocks and the compact partition's routed fast
  view. A pin's hold plus lag is the top's delay from the port to the pin,
  less the hold that the view asks at the pin, plus the view's clock
  insertion delay: the hold that the pin keeps when the partition's
  registers land with the top registers' mean.
- The estimate leaves out the tree's early and late derate and the clock's
  slew. On the released 800 MHz top it read 67.5 to 69.7 ps above the
  routed figure (the routed pins' hold with the lag added back), pin for
  pin, so the largest offset, 69.7 ps, is taken off.
- The window's latest edge is the least hold plus lag less the top's 2 ps
  hold margin and the 3.7 ps allowance from the tree's estimate of the lag
  to the routed lag. The script fails when the settings' window reaches
  past it; it does so on a window moved 4 ps later.

For the compact the least estimate is +78.5 ps, +8.8 ps with the offset,
so the latest edge is +3.1 ps. The window is -21 to +3 ps (a target of -9
ps with 12 ps either side); its early edge takes in the lags that the tree
gave in the released layouts (-25 to +1.3 ps).

Should a partition land past the window, no buffer brings it earlier, and
moving its clock pin up the tree did not converge in the released work. The
fallback is the input hold margin on the ready branches inside the
partition (``input_hold_margins``), which at 800 MHz bought 5.9 ps of hold
plus lag for 23.2 ps of the partition's setup, within its reserve.

Setup reserve
~~~~~~~~~~~~~

Revision 2 showed that a metal change needs setup on the paths that it
joins. The compact's routed timing ECO repairs setup to a reserve of 10 ps
at both levels, and its flavour recovery stops there: every repair from the
tree on, the routed ECO included, and the recovery's floor take each level's
released margin plus the reserve (15 ps in the partition, 12 ps at the
top), since the margins cover how much kinder the layout's own timing reads
than sign-off's (up to 4.2 ps in the partition, 1.1 ps at the top). Sign-off
then reads at least +10 ps of setup at both levels. A recovery that starts
below its floor keeps the worse slack where it is, so the floor alone
produces no setup; the repair before it does (design review row 38).

Spares
~~~~~~

Spares follow release 1.3's scheme, unchanged: nine clusters in the
partition (three bands of three pieces) and one beside each of its three
units, one in each of the top's ten regions, each with two NAND2, a NOR2,
an AOI21, an OAI21, an XOR2, an inverter, a buffer, a tie cell and one scan
flop on its region's chain. The compact's spare list is read from the
database and gives each spare's ``dont_touch`` mark as the database holds
it: set on the logic and tie cells, so that repair leaves them alone, and
clear on the flops, which the clock tree builder must reach. The hand-off
check fails on a list whose marks differ from those.

Sign-off and release
~~~~~~~~~~~~~~~~~~~~

Each compact level has its own configuration, ``tss_partition_compact``
and ``riesa_tss_compact``, generated from the 800 MHz grade's by
``scripts/compact_config.py`` (``make compact-configs``; CI checks that the
committed ones match). Each includes its locked limits file of the same
name, the 800 MHz limits with the compact's die areas, reads revision 2's
design from the compact build's patched copy, and holds its base layers to
the committed digests in ``signoff/base/*_compact.digest``; the top reads
the compact partition's views and report. ``make signoff-compact`` builds
both levels from a clean checkout, signs them off and runs every own check
on them: scan shift through every chain, reset, isolation, flat timing,
drop per rail at 1.25 times, the ready path, the SLVT share and the
floorplan at 66%. The release run builds and signs off the compact beside
both grades and revisions, ten configurations in all, under ``--release``.
