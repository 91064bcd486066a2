// Bin stream driver
`timescale 1ns / 1ps

module tss_bin_driver (
  input  logic        clk,
  input  logic        enable,
  input  int          gap_percent,
  output logic        bin_valid,
  input  logic        bin_ready,
  output logic [63:0] bin_data,
  output logic        bin_last,
  output int          words_waiting
);

  logic [64:0] words [$];

  initial begin
    bin_valid     = 1'b0;
    bin_data      = '0;
    bin_last      = 1'b0;
    words_waiting = 0;
  end

  // Queue one word of a list
  task automatic push_word(input logic [63:0] word, input logic last);
    words.push_back({last, word});
  endtask

  // Offer words, with random gaps, and hold each until it is taken
  always @(posedge clk) begin
    logic [64:0] next;
    logic        offered;
    offered = bin_valid && enable;
    if (offered && bin_ready) offered = 1'b0;
    if (!offered) begin
      if (enable && words.size() > 0 && $urandom_range(99) >= gap_percent) begin
        next = words.pop_front();
        bin_valid <= 1'b1;
        bin_last  <= next[64];
        bin_data  <= next[63:0];
      end else begin
        bin_valid <= 1'b0;
        bin_last  <= 1'($urandom);
        bin_data  <= {$urandom, $urandom};
      end
    end
    words_waiting <= words.size();
  end

endmodule
