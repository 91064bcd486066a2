// Rasterizer model
`timescale 1ns / 1ps

module tss_rasterizer_model (
  input  logic        clk,
  input  logic        enable,
  input  logic        flush,
  input  logic        keep_offered,
  input  int          cmd_ready_percent,
  input  int          gap_percent,
  input  logic        rast_cmd_valid,
  output logic        rast_cmd_ready,
  input  logic [31:0] rast_cmd_data,
  input  logic        rast_cmd_last,
  output logic        rast_quad_valid,
  input  logic        rast_quad_ready,
  output logic [95:0] rast_quad_data,
  output int          quads_sent,
  output int          quads_waiting,
  output int          quads_kept
);

  // Command word fields
  localparam int START_LSB    = 0;
  localparam int COUNT_LSB    = 8;
  localparam int STEP_LSB     = 17;
  localparam int MORTON_BIT   = 25;
  localparam int PATTERN_LSB  = 26;
  localparam int RANDOM_BIT   = 42;
  localparam int DRAW_LSB     = 43;
  localparam int RESERVED_BIT = 49;
  localparam int GAP_LSB      = 50;
  localparam int SALT_LSB     = 56;

  // Quads ready to offer, each with its idle cycles before it
  logic [101:0] quads [$];

  logic        low_half_valid;
  logic [31:0] low_half;
  logic        held_valid;
  logic [101:0] held_quad;
  logic [5:0]  last_draw;
  int          idle_cycles;
  int          serial;
  int          lists_received;

  initial begin
    rast_cmd_ready  = 1'b0;
    rast_quad_valid = 1'b0;
    rast_quad_data  = '0;
    quads_sent      = 0;
    lists_received  = 0;
    quads_waiting   = 0;
    quads_kept      = 0;
    low_half_valid  = 1'b0;
    low_half        = '0;
    held_valid      = 1'b0;
    held_quad       = '0;
    last_draw       = '0;
    idle_cycles     = 0;
    serial          = 0;
  end

  // Build one quad of a command word
  function automatic logic [101:0] make_quad(input logic [63:0] word, input int index, input int list, input int number);
    logic [7:0]  linear;
    logic [3:0]  qx;
    logic [3:0]  qy;
    logic [15:0] coverage;
    logic [36:0] primitive_word;
    logic        reserved_low;
    logic [26:0] reserved_high;
    linear = word[START_LSB +: 8] + 8'(index * int'(word[STEP_LSB +: 8]));
    if (word[MORTON_BIT]) begin
      qx = {linear[6], linear[4], linear[2], linear[0]};
      qy = {linear[7], linear[5], linear[3], linear[1]};
    end else begin
      qx = linear[3:0];
      qy = linear[7:4];
    end
    coverage      = word[RANDOM_BIT] ? 16'($urandom) : word[PATTERN_LSB +: 16];
    primitive_word     = {word[SALT_LSB +: 8], 8'(list), 21'(number)};
    reserved_low  = 1'b0;
    reserved_high = '0;
    if (word[RESERVED_BIT]) begin
      reserved_low  = 1'($urandom);
      reserved_high = 27'($urandom);
      if (!reserved_low && reserved_high == '0) reserved_high[0] = 1'b1;
    end
    return {word[GAP_LSB +: 6], reserved_high, primitive_word, reserved_low, 1'b0, word[DRAW_LSB +: 6], qy, qx, coverage};
  endfunction

  always @(posedge clk) begin
    logic [63:0] word;
    logic        offered;

    // Hold still until the design's outputs mean something, and drop everything on a reset
    if (flush || !enable) begin
      quads.delete();
      low_half_valid = 1'b0;
      held_valid     = 1'b0;
      rast_cmd_ready <= 1'b0;

      // Keep an offered quad across the reset unless it ends a tile
      if (enable && keep_offered && rast_quad_valid && !rast_quad_data[30]) begin
        quads_kept <= quads_kept + 1;
      end else begin
        rast_quad_valid <= 1'b0;
      end
    end else begin
      // Collect command beats into words and words into quads
      if (rast_cmd_valid && rast_cmd_ready) begin
        if (!low_half_valid) begin
          low_half       = rast_cmd_data;
          low_half_valid = 1'b1;
        end else begin
          word           = {rast_cmd_data, low_half};
          low_half_valid = 1'b0;
          last_draw      = word[DRAW_LSB +: 6];
          for (int i = 0; i < int'(word[COUNT_LSB +: 9]); i++) begin
            if (held_valid) quads.push_back(held_quad);
            held_quad  = make_quad(word, i, lists_received, serial);
            held_valid = 1'b1;
            serial++;
          end
          // Mark the tile's last quad, or send an empty one
          if (rast_cmd_last) begin
            if (!held_valid) begin
              held_quad = {6'd0, 27'd0, 16'hffff, 8'(lists_received), 13'(serial), 1'b0, 1'b0, last_draw, 24'd0};
              serial++;
            end
            held_quad[30] = 1'b1;
            quads.push_back(held_quad);
            held_valid = 1'b0;
            lists_received <= lists_received + 1;
          end
        end
      end
      rast_cmd_ready <= $urandom_range(99) < cmd_ready_percent;

      // Offer quads with their gaps, and hold each until it is taken
      offered = rast_quad_valid;
      if (rast_quad_valid && rast_quad_ready) begin
        quads_sent <= quads_sent + 1;
        offered = 1'b0;
      end
      if (!offered) begin
        if (quads.size() > 0 && idle_cycles >= int'(quads[0][101:96]) && $urandom_range(99) >= gap_percent) begin
          rast_quad_valid <= 1'b1;
          rast_quad_data  <= quads[0][95:0];
          void'(quads.pop_front());
          idle_cycles = 0;
        end else begin
          rast_quad_valid <= 1'b0;
          rast_quad_data  <= {$urandom, $urandom, $urandom};
          idle_cycles++;
        end
      end
    end
    quads_waiting <= quads.size() + (held_valid ? 1 : 0);
  end

endmodule
