// Tile buffer model
`timescale 1ns / 1ps

module tss_tile_buffer_model (
  input  logic       clk,
  input  int         ready_percent,
  input  int         done_ready_percent,
  input  logic       hold_done,
  input  logic       commit_valid [4],
  input  logic [7:0] commit_row [4],
  output logic       commit_ready [4],
  input  logic       commit_done_valid,
  output logic       commit_done_ready
);

  // Ready modes per bank
  localparam int RANDOM    = 0;
  localparam int LOW       = 1;
  localparam int HIGH      = 2;
  localparam int HOLD_LAST = 3;

  logic drawn_ready [4];
  int   mode [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      drawn_ready[p] = 1'b0;
      mode[p]        = RANDOM;
    end
    commit_done_ready = 1'b0;
  end

  // Select how a bank answers: drawn at random, held low or high, or holding back each quad's last beat
  task automatic set_mode(input int p, input int value);
    mode[p] = value;
  endtask

  for (genvar p = 0; p < 4; p++) begin : g_bank
    always_comb begin
      case (mode[p])
        LOW:       commit_ready[p] = 1'b0;
        HIGH:      commit_ready[p] = 1'b1;
        HOLD_LAST: commit_ready[p] = drawn_ready[p] && !(commit_valid[p] && commit_row[p][1:0] == 2'd3);
        default:   commit_ready[p] = drawn_ready[p];
      endcase
    end
  end

  // Draw a new ready for every bank each cycle, with no skid slot
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      drawn_ready[p] <= $urandom_range(99) < ready_percent;
    end
    commit_done_ready <= !hold_done && $urandom_range(99) < done_ready_percent;
  end

endmodule
