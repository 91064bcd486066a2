Riesa-TSS interface
===================

Riesa-TSS takes a tile's primitive list from the binning unit, replays it to
the rasterizer, receives the rasterized quads, and shades each quad through
the partition that owns its screen position. This page gives every port,
field and register that you see from outside the block and from outside a
partition, and the outcome wherever two requests meet on one resource. Every
port is a valid/ready port unless the table says otherwise. A transfer takes
place at a rising edge of its clock where valid and ready are both high. Once
valid is high it stays high, with stable data, until the transfer.

Revisions
---------

The block comes in two revisions of the same ports, pins and outline.
Revision 2 is a metal-only change of revision 1 and differs from it in
three places, each marked below:

.. list-table::
   :header-rows: 1

   * - What
     - Revision 1
     - Revision 2
   * - ``ID`` register
     - 0x7553_0001
     - 0x7553_0002
   * - Power good, high before ``OFF`` leaves for ``RUN``
     - 16 core cycles
     - 32 core cycles
   * - ``commit_row`` (partition) and ``commit<p>_row`` (top)
     - ``{position, pixel}``
     - ``{pixel, position}``: bits 7:6 the pixel, 5:0 the position

Software tells the revisions apart by ``ID[7:0]``, which is the revision
number. The rest of ``ID`` is the same in both.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 800 MHz. Every port except the AXI port is on it.
   * - ``ctl_clk``
     - in
     - Control clock, 400 MHz, divided by two from ``clk`` outside the block
       and edge-aligned with it. The AXI port is on it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk`` at the pin.
   * - ``ctl_rst_n``
     - in
     - Control reset, active low, asynchronous to ``ctl_clk`` at the pin.
   * - ``shd_power_good``
     - in
     - High while VDD_SHD is up. Asynchronous.

Each reset pin passes a synchronizer of its own domain. Both assertion and
release are synchronized by two flip-flops and a third that delays the
logic's reset. After the second rising edge that samples the pin low, every
valid and ready output of that domain's own ports is low, and after the
third, so are the shader and commit ports; the logic behind the ports takes
its reset at the fourth edge. On release the ports and the logic
leave reset at the same edge, so the first transfer meets logic that is out
of reset. ``bin_ready`` and ``rast_quad_ready`` come from registers that
this reset clears, so they rise one edge later: after ``rst_n`` is low for
four ``clk`` cycles they stay low for six. Hold each reset pin low for at
least four ``clk`` cycles, so that the other domain sees it. No transfer is therefore accepted by logic that is in reset, and every
bit of a domain changes at the same edge. A transfer that was accepted before
the reset took effect is lost with the rest of that domain's state.

The two clocks are timed together, so signals between the domains are
ordinary timed paths. Every request from one domain to the other is a
four-phase handshake (request level, acknowledge level), which is what makes
a reset of one domain alone safe.

Bin stream (west edge, ``clk``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bin_valid``, ``bin_ready``
     - in, out
     - Handshake.
   * - ``bin_data[63:0]``
     - in
     - One word of the tile's primitive list. The block stores and replays
       it unchanged.
   * - ``bin_last``
     - in
     - Marks the last word of the tile's list. A list has at least one word.

The bin buffer has two banks of 256 words. A list fills one bank; when its
last word is accepted the bank is handed to the replay and the other bank
starts to fill if it is free. ``bin_ready`` is low while no bank is free.

A list of more than 256 words overflows. Words 257 onwards are accepted and
discarded up to and including the word with ``bin_last``, the replay sends
the first 256 words with ``rast_cmd_last`` on the last of them, and
``ERROR.BIN_OVERFLOW`` is set.

Rasterizer commands (west edge, ``clk``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rast_cmd_valid``, ``rast_cmd_ready``
     - out, in
     - Handshake.
   * - ``rast_cmd_data[31:0]``
     - out
     - Beat 2k carries bits 31:0 of list word k, beat 2k+1 carries bits
       63:32.
   * - ``rast_cmd_last``
     - out
     - High on the high beat of the last word of the list.

Lists are replayed in the order they were received. The replay of a list
starts only while fewer than two tiles are open (see the tile handshake
below), and the bank is freed after its last beat is sent.

Rasterized quads (west edge, ``clk``)
-------------------------------------

``rast_quad_valid`` (in), ``rast_quad_ready`` (out), ``rast_quad_data[95:0]``
(in). A quad covers 2x2 pixels at quad coordinates (qx, qy) of the tile.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``coverage``
     - Bit 4p+s is sample s of pixel p. Pixel 0 is top left, 1 top right,
       2 bottom left, 3 bottom right.
   * - 19:16
     - ``qx``
     - Quad column in the tile, 0 to 15.
   * - 23:20
     - ``qy``
     - Quad row in the tile, 0 to 15.
   * - 29:24
     - ``draw``
     - Row of the draw-state table.
   * - 30
     - ``tile_end``
     - Last quad of the tile. Every tile ends with exactly one such quad; a
       tile with no covered quad sends one with zero coverage.
   * - 31
     - reserved
     - Must be zero.
   * - 68:32
     - ``primitive``
     - Opaque primitive word, passed to the shader unchanged.
   * - 95:69
     - reserved
     - Must be zero.

The rasterizer returns the quads of each tile in the order in which the
tiles' lists were replayed, and a tile's quads only after its list's first
beat. The one-bit tile tag relies on this, together with the limit of two
open tiles below.

A quad with any reserved bit set is processed as if the bits were zero and
sets ``ERROR.QUAD_RESERVED``. The owning partition is ``{qy[0], qx[0]}`` and
the local position is ``{qy[3:1], qx[3:1]}``.

``rast_quad_ready`` is low while the core is in reset, while the input
register cannot move on, and for one cycle when a draw-state row write takes
the table's port.

Tiles
-----

The top numbers tiles by a one-bit tile tag that starts at 0 after core
reset and toggles after each quad with ``tile_end`` is accepted. Every quad
carries its tag to the commit port, so the tile buffer can hold two tiles.
A tile is open from the start of its list's replay until its completion is
accepted on the tile handshake, and at most two tiles are open.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``commit_done_valid``
     - out
     - The oldest open tile has fully committed: its ``tile_end`` quad was
       received and every quad of it has had its last beat accepted.
   * - ``commit_done_ready``
     - in
     - The tile buffer has taken the tile and can take another two-tile
       window slot. Tiles complete in order, so no tag is sent.

Quads of the next tile may commit before the current tile completes, with
the other tile tag, which the tile buffer keeps apart. A third tile waits
for the first tile's completion to be accepted before its list is replayed.

Draw-state table
----------------

The table has 64 rows of 256 bits. Word w of a row is bits 32w+31:32w.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - ``write_mask``
     - Channel write mask. Bit c enables channel c (R, G, B, A) of every
       sample.
   * - 7:4
     - ``sample_mask``
     - Sample s is shaded and written only if bit s is set.
   * - 255:8
     - reserved
     - Stored, not used.

The quad's effective coverage is ``coverage & {4{sample_mask}}``, read from
the table in the cycle after the quad is accepted. Software loads a row as
eight words into ``DRAW_STATE_WORD0`` to ``DRAW_STATE_WORD7`` and writes the
row number to ``DRAW_STATE_COMMIT``. The core then holds ``rast_quad_ready``
low for one cycle and writes the row in the next cycle, in which no quad is
in the table's read stage. A quad never waits in that stage: the core
accepts a quad only when the skid entries behind the read stage have room
for it, and the cycle after the read folds the row's two masks into the
quad's descriptor, whether the quad then moves on or waits in a skid entry.
So every quad reads the table exactly once, in the cycle after it is
accepted, in any run state. A quad accepted before the write cycle reads the
old row, and a quad accepted after it reads the new one. No accepted quad
loses its read. If software rewrites a row while quads of that draw are in
flight, those quads take whichever row they read, as above.

The write takes place only if the control domain's request still stands in
the write cycle. A control reset that arrives during the write either lets
the whole new row be written, when the write cycle comes first, or drops
the write and leaves the old row; the staging words and the request are
reset at the same edge, so the reset values are never written.

Partition ports
---------------

Each partition has the ports below; at the top they are numbered by p.
The partition's ``clk`` is the core clock and its ``rst_n`` is a synchronous,
active-low reset driven from the top's run state. From the first edge after
``rst_n`` falls until the second edge after it rises, every valid and ready
output of the partition is low. The top's clamps close in the cycle in which
``rst_n`` falls, so no transfer is seen at the top's ports in that cycle
either.

Quad input (south edge). ``quad_valid``, ``quad_ready``,
``quad_data[63:0]`` carry the descriptor, which the partition stores
unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 5:0
     - ``position``
     - ``{qy[3:1], qx[3:1]}``.
   * - 21:6
     - ``coverage``
     - Effective coverage.
   * - 25:22
     - ``write_mask``
     - From the draw-state row.
   * - 26
     - ``tile``
     - Tile tag.
   * - 63:27
     - ``primitive``
     - From the quad.

Shader request (south edge, out): ``req_valid``, ``req_ready``,
``req_data[79:0]``. At the top: ``shader<p>_req_*``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:0
     - descriptor
     - As on the quad input. Bits 5:0 are the tag.
   * - 67:64
     - ``pixel_live``
     - Bit p is high if pixel p has any sample covered.
   * - 79:68
     - ``pixel_samples``
     - Three bits per pixel, pixel p at 68+3p: its number of covered
       samples, 0 to 4.

Shader response (south edge, in): ``rsp_valid``, ``rsp_ready``,
``rsp_data[135:0]``. At the top: ``shader<p>_rsp_*``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127:0
     - ``data``
     - One pixel's four samples; sample s, channel c at bits 32s+8c+7:32s+8c.
   * - 133:128
     - ``position``
     - Tag of the request.
   * - 135:134
     - ``pixel``
     - Beat index, which is the pixel.

The shader returns the four beats of a quad in order 0 to 3, with no beat of
another quad between them; valid may drop between beats. A beat whose
position has no dispatched, unreturned quad, or whose pixel is not the next
one expected, is accepted and discarded, and raises the partition's
``error`` output for one cycle (``ERROR.RESPONSE`` at the top). So is a
beat 0 or 2 that arrives while an earlier beat 0 or 2 still waits for its
pair. ``rsp_ready`` is high whenever the partition is out of reset.

Commit (north edge, out): ``commit_valid``, ``commit_ready``,
``commit_data[127:0]``, ``commit_byte_en[15:0]``, ``commit_row[7:0]``,
``commit_tile``. At the top: ``commit<p>_*``.

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``commit_data``
     - The beat's data as returned by the shader.
   * - ``commit_byte_en``
     - Bit 4s+c is ``coverage[4*pixel+s] & write_mask[c]``.
   * - ``commit_row``
     - ``{position, pixel}`` in revision 1, ``{pixel, position}`` in
       revision 2, so that the four beats of a quad go to four sub-banks of
       the tile buffer.
   * - ``commit_tile``
     - The quad's tile tag.

Every quad gives four beats, pixel 0 to 3 in a row, even where byte enables
are zero. Quads whose four beats have all been returned are picked in
round-robin order of position: after a pick at position p, the next pick is
the waiting quad at the first position above p, wrapping at 63. Picks run up
to two quads ahead of the port, so a returned quad waits for at most two
commits of each other position. ``commit_ready`` may change in any cycle;
the tile buffer has no skid slot.

Status (north edge, out): ``idle`` is high when the partition holds no quad
and has no beat to commit; ``error`` is described above.

Test: ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``.

Ordering and outcomes
---------------------

A quad dispatches only after every older quad at its position has
committed, and it has committed when its fourth beat is accepted. Across
positions, requests, responses and commits may be in any order. Within one
position the commit order is the order in which the quads reached the top's
rasterizer port.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two quads at one position
     - The younger waits in the window until the older has committed. An
       insert and a commit of the position's youngest quad in the same cycle
       make the new quad ready at once.
   * - Descriptor RAM read and write
     - The dispatch read wins. The insert waits a cycle and ``quad_ready``
       is low for that cycle.
   * - Staging RAM read and write
     - The row write goes first and the commit read waits a cycle. Responses
       never wait.
   * - Draw-state row write and quad reads
     - As in the draw-state section. No quad loses its read.
   * - Bin bank swap
     - A bank is filled, replayed, then freed. Filling never waits on the
       replay of the other bank.
   * - Bin list over 256 words
     - As in the bin stream section.
   * - Window full
     - ``quad_ready`` low. Entries are allocated in circular order, so a full
       window reopens only when its oldest entry has committed.
   * - Run cleared with quads in flight
     - Intake to the partitions stops; the clamps close and the partitions
       enter reset only after every quad that reached a partition has
       committed.
   * - ``shd_power_good`` falls while running
     - Clamps close and partitions enter reset in the same cycle. Quads in
       the partitions are lost. ``ERROR.POWER_LOST`` and
       ``STATUS.SHADER_RESET_NEEDED`` are set. Reset the core with ``rst_n``
       before further use.
   * - ``rst_n`` alone
     - The core domain, the partitions and the tile state are reset. The
       control domain keeps running. ``STATUS.SHADER_RESET_NEEDED`` is set.
   * - ``ctl_rst_n`` alone
     - The control domain and its registers are reset. The core keeps
       running, with partitions, draw-state table and run state untouched.
       A command not yet acknowledged by the core is dropped.
   * - AXI access to a core register while the core is in reset
     - ``SLVERR``, read data zero, no effect.

Power and run control
---------------------

The run state lives in the core domain and is reset only by ``rst_n``.
The bin stream and the replay run in every run state. The
clamps and the partitions' resets come from it through one register for each
partition and strip, and change in the same cycle. The copy of that register
that opens the partitions' handshakes also takes the core's port reset, so
the shader and commit ports close one edge after the core's own ports, as
Clocks and resets states.

.. list-table::
   :header-rows: 1

   * - State
     - Clamps, partition reset
     - Leaves when
   * - ``OFF``
     - closed, in reset
     - ``shd_power_good`` has been high for 16 cycles (32 in revision 2),
       run is requested and ``SHADER_RESET_NEEDED`` is clear: to ``RUN``.
       A fall of power good before then starts the count again.
   * - ``RUN``
     - open, running
     - Run is cleared: to ``DRAIN``. Power good falls: to ``OFF``.
   * - ``DRAIN``
     - open, running; no new quad leaves the distributor
     - Every partition is idle and the relay registers are empty: to
       ``OFF``. Power good falls: to ``OFF``.

A core reset restarts the power-good count. ``rst_n`` clears the count
with the rest of the core domain, so after a core reset the block counts
16 cycles (32 in revision 2) of power good afresh before it may leave
``OFF``, even where ``shd_power_good`` stayed high through the reset. The
power-good synchronizer has no reset and keeps sampling through it, so the
count starts as the core domain leaves reset. Revision 2's
bench merges its power cases into runs that reset the core between them,
and relies on this rule.

Quads already past the distributor when the drain starts are delivered and
committed. Each relay register below a partition has one spare slot behind
it, which takes a quad that arrives while the relay register waits, and
"empty" counts both. A partition's ``idle`` reaches the run state through one
register, so it lags a quad that has just left its relay by a cycle; the
drain therefore ends only after four cycles in a row in which every
partition is idle and every relay register and spare slot is empty. A loss of power good in ``RUN`` or ``DRAIN`` clears the run
request and sets ``ERROR.POWER_LOST`` and ``SHADER_RESET_NEEDED``.
``RUN_SET`` during the drain sets the run request again; the drain still
completes, and the state then returns to ``RUN`` through ``OFF``.
``test_mode`` forces the clamps open. While the state is not ``RUN`` the
quads stay in the top's pipeline and at the rasterizer port.
``SHADER_RESET_NEEDED`` is set by core reset and by a loss of power good
while running, and cleared by the command ``SHADER_RESET_DONE``, which
software writes after it has reset the shader cores. It guards against a
result from before the reset being taken as a new quad's result, because
the position is the only tag.

AXI4-Lite registers (east edge, ``ctl_clk``)
--------------------------------------------

Ports: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]``, ``axi_rresp[1:0]``.

The slave serves one access at a time and answers in order, a pending write
before a pending read. It may accept the next access's address and data
before it answers the current one. A write needs both its address and
data, in either order. An address that is unmapped or not word-aligned, a
write with ``axi_wstrb`` other than ``4'hf``, a write to a read-only
register, a reserved bit written as one, or a write to a command register,
or any access to a core register, while the core is in reset gets
``SLVERR`` (``2'b10``) with no effect and read data zero.
Commands give their write response only after the core has acted, so
software may rewrite the draw-state staging words as soon as the response to
``DRAW_STATE_COMMIT`` arrives. A command ends with ``SLVERR`` if
``CORE_RESET`` is set when the slave starts to serve it or before the core acknowledges it, and with ``OKAY``
once the core has acknowledged it. On ``SLVERR`` the control domain
withdraws its request, so the core never acts on it after the reset. The
edge order makes this hold: the core's port reset starts after the second
``clk`` edge that samples ``rst_n`` low and ends at the edge where the logic
leaves reset, so with ``rst_n`` low for the minimum four ``clk`` cycles it
lasts five ``clk`` cycles. That spans at least two ``ctl_clk`` edges, and the
first of them sees the core in reset (without a register between) and drops
the request, while the core acts on a request only outside its port reset.
An effect that took place before the reset is undone by the reset, except a draw-state row
write, which stays.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x7553_0001 in revision 1, 0x7553_0002 in revision 2. Bits 7:0 are
       the revision.
   * - 0x004
     - ``CONTROL``
     - command
     - Bit 0 ``RUN_SET``, bit 1 ``RUN_CLEAR``, bit 2 ``SHADER_RESET_DONE``.
       Reads as zero. Setting both run bits is an error.
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 ``RUNNING`` (state ``RUN``), 1 ``DRAINING``, 2 ``POWER_GOOD``
       (synchronized), 3 ``SHADER_RESET_NEEDED``, 4 ``CORE_RESET``,
       6 ``RUN_REQUESTED``, 11:8 partition idle
       (zero while the clamps are closed).
       Readable with the core in reset; core bits then read zero except
       ``CORE_RESET``.
   * - 0x00C
     - ``ERROR``
     - core, W1C command
     - Bit 0 ``POWER_LOST``, 1 ``BIN_OVERFLOW``, 2 ``QUAD_RESERVED``,
       3 ``RESPONSE``. Sticky.
   * - 0x010
     - ``QUADS_ACCEPTED``
     - core, RO
     - Quads accepted on the rasterizer port, wrapping.
   * - 0x014
     - ``QUADS_COMMITTED``
     - core, RO
     - Quads whose fourth beat was accepted, all partitions.
   * - 0x018
     - ``TILES_DONE``
     - core, RO
     - Accepted tile completions.
   * - 0x020 to 0x03C
     - ``DRAW_STATE_WORD0`` to ``7``
     - RW
     - Staging words of a draw-state row. All 32 bits are stored. Zero
       after ``ctl_rst_n``.
   * - 0x040
     - ``DRAW_STATE_COMMIT``
     - command
     - Bits 5:0: the row to write from the staging words. Reads as zero.

Scan and test (east edge)
-------------------------

``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``. Chains
0 to 3 are the top's; partition p uses chains 4+4p to 7+4p. In the RTL the
scan outputs are driven low; chains are stitched after placement.
