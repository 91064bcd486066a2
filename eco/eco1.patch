diff --git a/rtl/riesa_tss.sv b/rtl/riesa_tss.sv
--- a/rtl/riesa_tss.sv
+++ b/rtl/riesa_tss.sv
@@ -400,9 +400,9 @@ module riesa_tss (
     .quad_data    (relay_data[3])
   );
 
-  // Tile tag handshake
+  // Tile tag handshake, on the pixel in the row's high bits
   for (genvar p = 0; p < 4; p++) begin : g_fourth_beat
-    assign commit_fourth_beat[p] = &commit_row[p][1:0];
+    assign commit_fourth_beat[p] = &commit_row[p][7:6];
   end
 
   tss_tile_tracker u_tile_tracker (
diff --git a/rtl/tss_partition.sv b/rtl/tss_partition.sv
--- a/rtl/tss_partition.sv
+++ b/rtl/tss_partition.sv
@@ -63,6 +63,7 @@ module tss_partition #(
 
   // Commit
   logic        retire_valid;
+  logic [7:0]  staged_row;
   logic [5:0]  retire_position;
   logic [6:0]  retire_entry;
   logic        retire_is_tail;
@@ -187,7 +188,7 @@ module tss_partition #(
     .commit_ready       (commit_ready),
     .commit_data        (commit_data),
     .commit_byte_en     (commit_byte_en),
-    .commit_row         (commit_row),
+    .commit_row         (staged_row),
     .commit_tile        (commit_tile),
     .retire_valid       (retire_valid),
     .retire_position    (retire_position),
@@ -195,6 +196,10 @@ module tss_partition #(
     .error              (error)
   );
 
+  // Give the row as pixel over position, for the tile buffer's sub-banks
+  // The queue holds it as position over pixel, which its retire compare reads.
+  assign commit_row = {staged_row[1:0], staged_row[7:2]};
+
   // Idle once every quad has left the input register and the window
   assign idle = ~input_valid & window_empty;
 
diff --git a/rtl/tss_power_ctrl.sv b/rtl/tss_power_ctrl.sv
--- a/rtl/tss_power_ctrl.sv
+++ b/rtl/tss_power_ctrl.sv
@@ -28,6 +28,7 @@ module tss_power_ctrl (
   logic       running;
   logic       running_next;
   logic       draining_next;
+  logic       power_good_phase;
   logic [4:0] power_good_count;
   logic       power_good_qualified;
   logic       quiet;
@@ -42,13 +43,26 @@ module tss_power_ctrl (
     .sync_out(power_good)
   );
 
-  // Qualify power good over 16 cycles
+  // Qualify power good over 32 cycles
+  // The count's lowest bit is a register of its own, and the five bits above
+  // it step only when it is set, so that bit 4 stays the qualifier that
+  // drives the run state.
+  always_ff @(posedge clk) begin
+    if (!logic_reset_n) begin
+      power_good_phase <= 1'b0;
+    end else if (!power_good) begin
+      power_good_phase <= 1'b0;
+    end else begin
+      power_good_phase <= ~power_good_phase;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!logic_reset_n) begin
       power_good_count <= 5'd0;
     end else if (!power_good) begin
       power_good_count <= 5'd0;
-    end else if (!power_good_qualified) begin
+    end else if (!power_good_qualified & power_good_phase) begin
       power_good_count <= power_good_count + 5'd1;
     end
   end
diff --git a/rtl/tss_regs.sv b/rtl/tss_regs.sv
--- a/rtl/tss_regs.sv
+++ b/rtl/tss_regs.sv
@@ -51,7 +51,7 @@ module tss_regs (
   input  logic [31:0] staging_read_word
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h7553_0001;
+  localparam logic [31:0] ID_VALUE = 32'h7553_0002;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
diff --git a/tb/riesa_tss_tb.sv b/tb/riesa_tss_tb.sv
--- a/tb/riesa_tss_tb.sv
+++ b/tb/riesa_tss_tb.sv
@@ -13,7 +13,7 @@ module riesa_tss_tb;
   localparam logic [11:0] TILES_ADDRESS     = 12'h018;
   localparam logic [11:0] WORD0_ADDRESS     = 12'h020;
   localparam logic [11:0] COMMIT_ADDRESS    = 12'h040;
-  localparam logic [31:0] ID_VALUE          = 32'h7553_0001;
+  localparam logic [31:0] ID_VALUE          = 32'h7553_0002;
 
   // Register fields
   localparam logic [31:0] RUN_SET             = 32'h1;
@@ -41,6 +41,16 @@ module riesa_tss_tb;
   localparam int     RESPONSE_SLACK = 8;
   localparam int     WINDOW_DEPTH   = 128;
 
+  // Power-good qualification, in core edges counted from a pin change between edges
+  // The synchronizer takes two edges, the count 32 more, and the run state moves at the next edge. The partitions'
+  // ready outputs follow at the second edge after their reset ends, and the logic leaves a core reset at the third
+  // edge after rst_n rises.
+  localparam int POWER_GOOD_SYNC_EDGES = 2;
+  localparam int POWER_GOOD_CYCLES     = 32;
+  localparam int POWER_OPEN_EDGE       = POWER_GOOD_SYNC_EDGES + POWER_GOOD_CYCLES + 1;
+  localparam int PORT_OPEN_EDGES       = 2;
+  localparam int CORE_RELEASE_EDGES    = 3;
+
   // Commit ready modes of the tile buffer model
   localparam int READY_RANDOM    = 0;
   localparam int READY_LOW       = 1;
@@ -164,6 +174,10 @@ module riesa_tss_tb;
   int     request_count [4][64];
   logic [5:0] request_log [4][$];
   logic   request_logging;
+  logic [7:0] row_log [4][$];
+  logic   row_logging;
+  logic   watching_off;
+  int     off_reads;
   int     done_valid_edges;
   int     tile_one_beats;
 
@@ -597,9 +611,10 @@ module riesa_tss_tb;
         request_count[p][shader_req_data[p][5:0]] <= request_count[p][shader_req_data[p][5:0]] + 1;
         if (request_logging) request_log[p].push_back(shader_req_data[p][5:0]);
       end
-      if (commit_valid[p] === 1'b1 && commit_ready[p] && commit_row[p][1:0] == 2'd3) begin
-        last_beat_edge[p][commit_row[p][7:2]] <= cycle;
+      if (commit_valid[p] === 1'b1 && commit_ready[p] && commit_row[p][7:6] == 2'd3) begin
+        last_beat_edge[p][commit_row[p][5:0]] <= cycle;
       end
+      if (row_logging && commit_valid[p] === 1'b1 && commit_ready[p]) row_log[p].push_back(commit_row[p]);
     end
     if (commit_done_valid === 1'b1) done_valid_edges <= done_valid_edges + 1;
     for (int p = 0; p < 4; p++) begin
@@ -805,10 +820,15 @@ module riesa_tss_tb;
 
   // Bring the block from reset to RUN with the test's draw-state rows loaded
   task automatic bring_up();
-    logic first;
     power_on_reset();
     expect_register(ID_ADDRESS, ID_VALUE);
     expect_register(STATUS_ADDRESS, POWER_GOOD | SHADER_RESET_NEEDED, STATUS_DEFINED & ~PARTITIONS_IDLE);
+    load_rows();
+    start_running();
+  endtask
+
+  task automatic load_rows();
+    logic first;
     first = 1'b1;
     for (int row = 0; row < 64; row++) begin
       if (row_used[row]) begin
@@ -816,7 +836,6 @@ module riesa_tss_tb;
         first = 1'b0;
       end
     end
-    start_running();
   endtask
 
   // Set run, checking that each command has acted by its write response
@@ -966,7 +985,7 @@ module riesa_tss_tb;
     for (int wait_cycles = 0; wait_cycles < limit; wait_cycles++) begin
       @(posedge clk);
       #(period_ns / 4.0);
-      if (commit_valid[partition] && commit_row[partition] == {position, 2'd3}) return;
+      if (commit_valid[partition] && commit_row[partition] == {2'd3, position}) return;
     end
     tb_error($sformatf("commit%0d never offered the last beat of position %0d", partition, position));
   endtask
@@ -2224,7 +2243,6 @@ module riesa_tss_tb;
   // Drain and power cycle of VDD_SHD, then a loss of power while running
   task automatic run_power_cycle();
     logic [31:0] data;
-    longint      rise;
     round_trip = 150;
     use_rows(1, 4, 1'b1);
     bring_up();
@@ -2260,8 +2278,7 @@ module riesa_tss_tb;
     repeat (60) @(posedge clk);
     #(period_ns / 4.0);
     shd_power_good = 1'b1;
-    rise = cycle + 1;
-    closed_until = rise + 16;
+    expect_power_up("power-up with run requested");
     wait_status(RUNNING, RUNNING, 400, "RUNNING after power-up");
     partitions_running = 1'b1;
     wait_quiet(8000);
@@ -2299,6 +2316,219 @@ module riesa_tss_tb;
     wait_quiet(10000);
     check_idle();
     run_drain_parked_quad();
+
+    // Hold power good for 31 cycles and then 32, each from a core reset
+    run_power_good_31(1'b1);
+    run_power_good_32(1'b1);
+  endtask
+
+  // Check the edge at which OFF leaves for RUN, counted from a pin change between edges just now
+  // The clamps must stay closed through the edge before open_edge, and every partition's rsp_ready must first read
+  // high after the second edge that follows it.
+  task automatic expect_open_edge(input int open_edge, input string what);
+    logic [3:0] ready;
+    int         first_high;
+    closed_until = cycle + open_edge;
+    first_high   = 0;
+    for (int edge_count = 1; edge_count <= open_edge + PORT_OPEN_EDGES + 8 && first_high == 0; edge_count++) begin
+      @(posedge clk);
+      #(period_ns / 4.0);
+      ready = {shader_rsp_ready[3], shader_rsp_ready[2], shader_rsp_ready[1], shader_rsp_ready[0]};
+      if (ready !== 4'b0000) begin
+        first_high = edge_count;
+        if (ready !== 4'b1111) tb_error($sformatf("%s: rsp_ready %b, the partitions opening apart", what, ready));
+      end
+    end
+    if (first_high != open_edge + PORT_OPEN_EDGES) begin
+      tb_error($sformatf("%s: rsp_ready first high after edge %0d, expected after edge %0d (clamps open at edge %0d)",
+                         what, first_high, open_edge + PORT_OPEN_EDGES, open_edge));
+    end else begin
+      $display("%0.3f ns [%s] %s: clamps opened at edge %0d", $realtime, test_name, what, open_edge);
+    end
+  endtask
+
+  // Check the power-up edge after power good rose between edges just now
+  task automatic expect_power_up(input string what);
+    expect_open_edge(POWER_OPEN_EDGE, what);
+  endtask
+
+  // Reset the block, load its rows, remove the supply and request run, with quads waiting in the top
+  // Within another test, whose traffic has drained, a core reset takes the place of the power-on reset. It starts the
+  // power-good count again as well.
+  task automatic request_run_unpowered(input logic core_only);
+    logic [63:0] list [$];
+    if (core_only) begin
+      @(posedge clk);
+      core_reset(30, 1'b0);
+      repeat (8) @(posedge clk);
+      expect_register(ERROR_ADDRESS, 32'h0);
+    end else begin
+      power_on_reset();
+      expect_register(ID_ADDRESS, ID_VALUE);
+    end
+    expect_register(STATUS_ADDRESS, POWER_GOOD | SHADER_RESET_NEEDED, STATUS_DEFINED & ~PARTITIONS_IDLE);
+    load_rows();
+    #(period_ns / 4.0);
+    shd_power_good = 1'b0;
+    repeat (8) @(posedge clk);
+    write_register(CONTROL_ADDRESS, SHADER_RESET_DONE);
+    write_register(CONTROL_ADDRESS, RUN_SET);
+    expect_register(STATUS_ADDRESS, RUN_REQUESTED, STATUS_DEFINED);
+    list.delete();
+    for (int k = 0; k < 16; k++) list.push_back(quad_command(k % 4, 6'(5 * k), 1 + k % 4));
+    push_list(list);
+    repeat (60) @(posedge clk);
+    if (quads_accepted == 0) tb_error("no quad waits in the top with the supply off");
+    $display("%0.3f ns [%s] run requested with the supply off, %0d quads waiting", $realtime, test_name, outstanding);
+  endtask
+
+  // Read STATUS and ERROR back to back while watching_off is set: OFF, run requested, no power loss
+  task automatic watch_off();
+    logic [31:0] data;
+    while (watching_off) begin
+      read_register(STATUS_ADDRESS, data);
+      if ((data & (RUNNING | DRAINING | SHADER_RESET_NEEDED | RUN_REQUESTED | PARTITIONS_IDLE)) !== RUN_REQUESTED) begin
+        tb_error($sformatf("STATUS %h with power good short of 32 cycles: OFF with RUN_REQUESTED expected", data));
+      end
+      read_register(ERROR_ADDRESS, data);
+      if (data !== expected_errors) begin
+        tb_error($sformatf("ERROR %h with power good short of 32 cycles: %h expected", data, expected_errors));
+      end
+      off_reads++;
+    end
+  endtask
+
+  // Hold power good high and then low for whole cycles, from mid-cycle to mid-cycle
+  task automatic pulse_power_good(input int high_cycles, input int low_cycles);
+    shd_power_good = 1'b1;
+    repeat (high_cycles) @(posedge clk);
+    #(period_ns / 4.0);
+    shd_power_good = 1'b0;
+    repeat (low_cycles) @(posedge clk);
+    #(period_ns / 4.0);
+  endtask
+
+  // Run power good pulses with the clamps checked closed at every edge and the registers read throughout
+  task automatic pulse_and_watch(input int high_cycles [$], input int low_cycles [$]);
+    closed_from  = cycle;
+    closed_until = NEVER;
+    off_reads    = 0;
+    watching_off = 1'b1;
+    axi_delay_percent = 0;
+    fork
+      watch_off();
+      begin
+        @(posedge clk);
+        #(period_ns / 4.0);
+        foreach (high_cycles[k]) pulse_power_good(high_cycles[k], low_cycles[k]);
+        watching_off = 1'b0;
+      end
+    join
+    axi_delay_percent = 20;
+    expect_register(STATUS_ADDRESS, RUN_REQUESTED, STATUS_DEFINED);
+    expect_register(ERROR_ADDRESS, expected_errors);
+    $display("%0.3f ns [%s] %0d power good pulses, the block held in OFF, %0d register reads", $realtime, test_name,
+             high_cycles.size(), off_reads);
+  endtask
+
+  // Restore the supply for good and let the waiting quads commit
+  task automatic power_up_and_drain(input string what);
+    @(posedge clk);
+    #(period_ns / 4.0);
+    shd_power_good = 1'b1;
+    expect_power_up(what);
+    wait_status(RUNNING, RUNNING, 400, "RUNNING after power-up");
+    partitions_running = 1'b1;
+    wait_quiet(4000);
+    check_idle();
+  endtask
+
+  // Power good high for 31 cycles at a time, one short of qualifying
+  // Revision 1 opened at 16 and then lost power, so the clamps, STATUS and ERROR are watched throughout, not only at
+  // the end.
+  task automatic run_power_good_31(input logic core_only);
+    int low_cycles [4] = '{40, 1, 2, 40};
+    int highs [$];
+    int lows [$];
+    round_trip = 20;
+    use_rows(1, 4, 1'b1);
+    request_run_unpowered(core_only);
+    foreach (low_cycles[k]) begin
+      highs.push_back(POWER_GOOD_CYCLES - 1);
+      lows.push_back(low_cycles[k]);
+    end
+    pulse_and_watch(highs, lows);
+    power_up_and_drain("power-up after 31-cycle pulses");
+  endtask
+
+  // Power good high for 32 cycles: the exact edge after every shorter pulse, after a core reset, and a run request
+  // met at once while power good stays high
+  task automatic run_power_good_32(input logic core_only);
+    localparam int RERUNS = 8;
+    int          high_cycles [$];
+    int          low_cycles [$];
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic        aborted;
+    longint      released;
+    longint      answered;
+    round_trip = 20;
+    use_rows(1, 4, 1'b1);
+    request_run_unpowered(core_only);
+
+    // Drop power good at every count short of 32, the last pulse leaving the count's lowest bit set
+    for (int high = 1; high < POWER_GOOD_CYCLES; high++) begin
+      high_cycles.push_back(high);
+      low_cycles.push_back(1 + high % 3);
+    end
+    pulse_and_watch(high_cycles, low_cycles);
+    power_up_and_drain("power-up after pulses of 1 to 31 cycles");
+
+    // Request run again after drains of varied length, which must start at once
+    for (int k = 0; k < RERUNS; k++) begin
+      partitions_running = 1'b0;
+      write_register(CONTROL_ADDRESS, RUN_CLEAR);
+      wait_status(RUNNING | DRAINING, 32'h0, 3000, "the drain before a new run request");
+      closed_from  = cycle;
+      closed_until = NEVER;
+      note_partitions_reset();
+      repeat (5 + 9 * k) @(posedge clk);
+      closed_until = cycle;
+      write_register(CONTROL_ADDRESS, RUN_SET);
+      read_register(STATUS_ADDRESS, data);
+      if ((data & (RUNNING | RUN_REQUESTED)) !== (RUNNING | RUN_REQUESTED)) begin
+        tb_error($sformatf("STATUS %h after RUN_SET %0d cycles after a drain, power good high: RUNNING expected", data,
+                           5 + 9 * k));
+      end
+      partitions_running = 1'b1;
+    end
+    wait_quiet(2000);
+    check_idle();
+
+    // Reset the core with power good high and request run as it leaves reset: the count starts again with the core
+    core_reset(8, 1'b0);
+    released = cycle;
+    answered = 0;
+    fork
+      expect_open_edge(CORE_RELEASE_EDGES + POWER_GOOD_CYCLES + 1, "power-up after a core reset");
+      begin
+        axi_delay_percent = 0;
+        do begin
+          axi_write(CONTROL_ADDRESS, SHADER_RESET_DONE | RUN_SET, 4'hf, 0, response, aborted);
+        end while (!aborted && response == SLVERR && cycle - released < POWER_GOOD_CYCLES);
+        answered = cycle;
+        axi_delay_percent = 20;
+        if (aborted || response !== OKAY || answered - released >= CORE_RELEASE_EDGES + POWER_GOOD_CYCLES) begin
+          tb_error($sformatf("run request after the core reset answered %b at edge %0d, too late to check the count",
+                             response, answered - released));
+        end
+      end
+    join
+    wait_status(RUNNING, RUNNING, 400, "RUNNING after the core reset");
+    partitions_running = 1'b1;
+    push_full_tile(1, 4, 1'b1);
+    wait_quiet(4000);
+    check_idle();
   endtask
 
   // Park a quad in the relay register below each partition in turn, behind a full window whose oldest quad the shader
@@ -2408,7 +2638,6 @@ module riesa_tss_tb;
     localparam int         ROW          = 6;
     localparam logic [7:0] SETTINGS [3] = '{8'h5a, 8'ha5, 8'h3c};
     logic [63:0] list [$];
-    longint      rise;
     round_trip = 20;
     jitter     = 0;
     use_rows(ROW, 1, 1'b0);
@@ -2445,8 +2674,7 @@ module riesa_tss_tb;
     write_register(CONTROL_ADDRESS, RUN_SET);
     #(period_ns / 4.0);
     shd_power_good = 1'b1;
-    rise         = cycle + 1;
-    closed_until = rise + 16;
+    expect_power_up("power-up after the stalled row write");
     wait_status(RUNNING, RUNNING, 400, "RUNNING after the stalled row write");
     partitions_running = 1'b1;
     wait_quiet(4000);
@@ -2499,12 +2727,19 @@ module riesa_tss_tb;
   task automatic run_tiles();
     logic [63:0] list [$];
     logic        done;
-    round_trip           = 20;
+    int          done_before;
+    int          held_before;
+    round_trip = 20;
+    use_rows(1, 4, 1'b1);
+    bring_up();
+    check_row_order();
+    check_idle();
+    run_one_quad_tiles();
+    done_before          = tiles_done;
+    held_before          = replay_held_cycles;
     jitter               = 160;
     done_ready_percent   = 30;
     commit_ready_percent = 90;
-    use_rows(1, 4, 1'b1);
-    bring_up();
     for (int tile = 0; tile < 20; tile++) begin
       if (tile % 5 == 3) begin
         list.delete();
@@ -2527,10 +2762,10 @@ module riesa_tss_tb;
         hold_done = 1'b0;
       end
     join
-    if (tiles_done != 20) tb_error($sformatf("%0d of 20 tiles completed", tiles_done));
-    if (replay_held_cycles == 0) tb_error("no list waited for a tile completion");
+    if (tiles_done != done_before + 20) tb_error($sformatf("%0d of 20 tiles completed", tiles_done - done_before));
+    if (replay_held_cycles == held_before) tb_error("no list waited for a tile completion");
     $display("%0.3f ns [tiles] %0d tiles completed, a list waited %0d cycles behind two open tiles", $realtime,
-             tiles_done, replay_held_cycles);
+             tiles_done - done_before, replay_held_cycles - held_before);
     check_idle();
     run_third_tile();
     run_tile_tag();
@@ -2600,6 +2835,137 @@ module riesa_tss_tb;
              first_tag);
   endtask
 
+  // One-quad tiles at positions 0 and 3 of every partition: each completes once and counts one quad
+  // The top finds a quad's fourth beat from the pixel in the row's high bits. Read at bits 1:0 instead, position 0
+  // would never complete its tile and position 3 would count four quads.
+  task automatic run_one_quad_tiles();
+    localparam int         DONE_LIMIT    = 300;
+    localparam logic [5:0] POSITIONS [2] = '{6'd0, 6'd3};
+    logic [63:0] list [$];
+    logic [31:0] committed_before;
+    logic [31:0] tiles_before;
+    logic [31:0] data;
+    int          done_before;
+    int          edges_before;
+    longint      start;
+    round_trip           = 20;
+    jitter               = 0;
+    commit_ready_percent = 100;
+    done_ready_percent   = 100;
+    hold_done            = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      foreach (POSITIONS[k]) begin
+        read_register(COMMITTED_ADDRESS, committed_before);
+        read_register(TILES_ADDRESS, tiles_before);
+        done_before  = tiles_done;
+        edges_before = done_valid_edges;
+        list.delete();
+        list.push_back(quad_command(p, POSITIONS[k], 1 + p));
+        push_list(list);
+
+        // Wait for the tile's completion, then read both counters
+        start = cycle;
+        while (tiles_done == done_before && cycle - start < DONE_LIMIT) @(posedge clk);
+        repeat (8) @(posedge clk);
+        if (tiles_done != done_before + 1 || done_valid_edges != edges_before + 1) begin
+          tb_error($sformatf("one-quad tile, partition %0d position %0d: done valid %0d cycles, %0d tiles done in %0d",
+                             p, POSITIONS[k], done_valid_edges - edges_before, tiles_done - done_before, DONE_LIMIT));
+        end
+        read_register(COMMITTED_ADDRESS, data);
+        if (data !== committed_before + 1) begin
+          tb_error($sformatf("one-quad tile, partition %0d position %0d: QUADS_COMMITTED from %0d to %0d, one quad sent",
+                             p, POSITIONS[k], committed_before, data));
+        end
+        read_register(TILES_ADDRESS, data);
+        if (data !== tiles_before + 1) begin
+          tb_error($sformatf("one-quad tile, partition %0d position %0d: TILES_DONE went from %0d to %0d", p,
+                             POSITIONS[k], tiles_before, data));
+        end
+      end
+    end
+    $display("%0.3f ns [tiles] one-quad tiles at positions 0 and 3 completed once each on every partition", $realtime);
+  endtask
+
+  // Commit rows as pixel over position, from a fresh start
+  task automatic run_row_order();
+    use_rows(1, 4, 1'b1);
+    bring_up();
+    check_row_order();
+    check_idle();
+  endtask
+
+  // Check the rows of a running, idle block, first with each quad's last beat held by the tile buffer
+  task automatic check_row_order();
+    localparam logic [5:0] POSITIONS [8] = '{6'd0, 6'd1, 6'd2, 6'd5, 6'd10, 6'd21, 6'd42, 6'd63};
+    logic [63:0] list [$];
+    int          expected [4][64];
+    logic [5:0]  position;
+    round_trip           = 20;
+    jitter               = 0;
+    commit_ready_percent = 100;
+    done_ready_percent   = 100;
+    hold_done            = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      row_log[p].delete();
+      for (int x = 0; x < 64; x++) expected[p][x] = 0;
+    end
+    row_logging = 1'b1;
+
+    // Hold the last beat of one quad per partition, which must be the row with pixel 3 in bits 7:6
+    for (int p = 0; p < 4; p++) u_tile_buffer.set_mode(p, READY_HOLD_LAST);
+    list.delete();
+    for (int p = 0; p < 4; p++) begin
+      list.push_back(quad_command(p, POSITIONS[2 * p + 1], 1 + p));
+      expected[p][POSITIONS[2 * p + 1]]++;
+    end
+    push_list(list);
+    for (int p = 0; p < 4; p++) wait_last_beat_offered(p, POSITIONS[2 * p + 1]);
+    repeat (20) @(posedge clk);
+    for (int p = 0; p < 4; p++) begin
+      if (row_log[p].size() != 3) begin
+        tb_error($sformatf("commit%0d: %0d beats taken with the last beat of position %0d held, 3 expected", p,
+                           row_log[p].size(), POSITIONS[2 * p + 1]));
+      end
+      u_tile_buffer.set_mode(p, READY_RANDOM);
+    end
+    wait_quiet(3000);
+
+    // Send every position to every partition with random commit ready
+    commit_ready_percent = 70;
+    list.delete();
+    foreach (POSITIONS[k]) begin
+      for (int p = 0; p < 4; p++) begin
+        list.push_back(quad_command(p, POSITIONS[k], 1 + k % 4));
+        expected[p][POSITIONS[k]]++;
+      end
+    end
+    push_list(list);
+    wait_quiet(3000);
+    row_logging          = 1'b0;
+    commit_ready_percent = 100;
+
+    // Check each partition's rows, four beats a quad, pixels 0 to 3 over one position
+    for (int p = 0; p < 4; p++) begin
+      if (row_log[p].size() != 36) tb_error($sformatf("commit%0d: %0d beats taken, 36 expected", p, row_log[p].size()));
+      for (int beat = 0; beat + 3 < row_log[p].size(); beat += 4) begin
+        position = row_log[p][beat][5:0];
+        for (int pixel = 0; pixel < 4; pixel++) begin
+          if (row_log[p][beat + pixel] !== {2'(pixel), position}) begin
+            tb_error($sformatf("commit%0d: row %h as beat %0d of a quad at position %0d, expected %h", p,
+                               row_log[p][beat + pixel], pixel, position, {2'(pixel), position}));
+          end
+        end
+        expected[p][position]--;
+      end
+      for (int x = 0; x < 64; x++) begin
+        if (expected[p][x] != 0) tb_error($sformatf("commit%0d: position %0d committed %0d times fewer than sent", p, x,
+                                                    expected[p][x]));
+      end
+    end
+    $display("%0.3f ns [%s] %0d rows checked as pixel over position", $realtime, test_name,
+             row_log[0].size() + row_log[1].size() + row_log[2].size() + row_log[3].size());
+  endtask
+
   // Run the selected test
   initial begin
     int seed;
@@ -2627,6 +2993,9 @@ module riesa_tss_tb;
     clear_latency        = 1'b0;
     partitions_reset     = 1'b0;
     request_logging      = 1'b0;
+    row_logging          = 1'b0;
+    watching_off         = 1'b0;
+    off_reads            = 0;
     done_valid_edges     = 0;
     tile_one_beats       = 0;
     for (int p = 0; p < 4; p++) begin
@@ -2682,6 +3051,9 @@ module riesa_tss_tb;
       "power_cycle":     run_power_cycle();
       "draw_state":      run_draw_state();
       "tiles":           run_tiles();
+      "power_good_31":   run_power_good_31(1'b0);
+      "power_good_32":   run_power_good_32(1'b0);
+      "row_order":       run_row_order();
       default:           tb_error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/tss_invariants.sv b/tb/tss_invariants.sv
--- a/tb/tss_invariants.sv
+++ b/tb/tss_invariants.sv
@@ -51,9 +51,9 @@ module tss_invariants (
   // Edges from a reset pin through the synchronizer's two stages and its logic stage
   localparam int SYNC_EDGES = 3;
 
-  // Power good: clamps closed at most five edges after it falls, run only after 16 edges high
+  // Power good: clamps closed at most five edges after it falls, run only after 32 edges high
   localparam int CLAMP_CLOSE_EDGES        = 5;
-  localparam int POWER_GOOD_QUALIFY_EDGES = 16;
+  localparam int POWER_GOOD_QUALIFY_EDGES = 32;
 
   // A partition whose response ready was high this recently was out of reset
   localparam int LIVE_EDGES = 16;
@@ -215,7 +215,7 @@ module tss_invariants (
 
   // Tell whether the partitions are in reset
   // They are from the core logic's reset until both commands that start the run have been written, while power
-  // good has not been high for 16 edges, and from five edges after it falls.
+  // good has not been high for 32 edges, and from five edges after it falls.
   function automatic logic partitions_closed();
     logic run_written;
     logic power_closed;
@@ -277,8 +277,8 @@ module tss_invariants (
     logic [15:0] expected;
     for (int p = 0; p < PARTITIONS; p++) begin
       if (!transfer(commit_valid[p], commit_ready[p])) continue;
-      position = commit_row[p][7:2];
-      pixel    = commit_row[p][1:0];
+      position = commit_row[p][5:0];
+      pixel    = commit_row[p][7:6];
       if (!shaded_valid[p][position]) begin
         report(2, $sformatf("commit%0d beat at position %0d with no quad dispatched there", p, position));
         continue;
diff --git a/tb/tss_reference_model.sv b/tb/tss_reference_model.sv
--- a/tb/tss_reference_model.sv
+++ b/tb/tss_reference_model.sv
@@ -451,8 +451,8 @@ module tss_reference_model (
     logic [5:0] position;
     int         pixel;
     quad_t      head;
-    position = commit_row[p][7:2];
-    pixel    = int'(commit_row[p][1:0]);
+    position = commit_row[p][5:0];
+    pixel    = int'(commit_row[p][7:6]);
     if (beat_phase[p] == 0) begin
       beat_position[p] = position;
       if (pixel == 0) check_commit_order(p, position);
diff --git a/tb/tss_tile_buffer_model.sv b/tb/tss_tile_buffer_model.sv
--- a/tb/tss_tile_buffer_model.sv
+++ b/tb/tss_tile_buffer_model.sv
@@ -40,7 +40,7 @@ module tss_tile_buffer_model (
       case (mode[p])
         LOW:       commit_ready[p] = 1'b0;
         HIGH:      commit_ready[p] = 1'b1;
-        HOLD_LAST: commit_ready[p] = drawn_ready[p] && !(commit_valid[p] && commit_row[p][1:0] == 2'd3);
+        HOLD_LAST: commit_ready[p] = drawn_ready[p] && !(commit_valid[p] && commit_row[p][7:6] == 2'd3);
         default:   commit_ready[p] = drawn_ready[p];
       endcase
     end
