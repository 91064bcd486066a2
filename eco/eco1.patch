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
 
