// Bin buffer and replay checker
`timescale 1ns / 1ps

module tss_replay_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,
  input  logic        bin_valid,
  input  logic        bin_ready,
  input  logic [63:0] bin_data,
  input  logic        bin_last,
  input  logic        rast_cmd_valid,
  input  logic        rast_cmd_ready,
  input  logic [31:0] rast_cmd_data,
  input  logic        rast_cmd_last,
  output int          overflows,
  output int          words_discarded,
  output int          lists_pending,
  output int          errors
);

  localparam int BANK_WORDS  = 256;
  localparam int READY_SLACK = 4;

  // Stored words of the lists waiting for replay, and each list's length
  logic [63:0] stored [$];
  int          lengths [$];

  int  filling;
  int  lists_replayed;
  int  replay_word;
  logic replay_high;
  int  low_edges;
  int  high_edges;
  int  stall_cycles;
  longint cycle;

  initial begin
    lists_replayed  = 0;
    overflows       = 0;
    words_discarded = 0;
    lists_pending   = 0;
    errors          = 0;
    filling         = 0;
    replay_word     = 0;
    replay_high     = 1'b0;
    low_edges       = 0;
    high_edges      = 0;
    stall_cycles    = 0;
    cycle           = 0;
  end

  function automatic void report(input string message);
    errors++;
    $display("%0.3f ns [replay] ERROR: %s (cycle %0d)", $realtime, message, cycle);
  endfunction

  always @(posedge clk) begin
    logic [31:0] expected;
    logic        expected_last;
    int          banks_held;
    int          lists_waiting;

    cycle <= cycle + 1;
    low_edges  <= rst_n ? 0 : low_edges + 1;
    high_edges <= rst_n ? high_edges + 1 : 0;

    // Take transfers only at edges where the ports may be open, since the bench checks the others
    if (check_enable && (rst_n ? high_edges >= 4 : low_edges < 2)) begin
      lists_waiting = lengths.size();
      banks_held    = lists_waiting + (filling > 0 ? 1 : 0);

      // Check each replayed beat against the stored list
      if (rast_cmd_valid && rast_cmd_ready) begin
        if (lengths.size() == 0) begin
          report($sformatf("command beat %h with no list stored", rast_cmd_data));
        end else begin
          expected      = replay_high ? stored[0][63:32] : stored[0][31:0];
          expected_last = replay_high && replay_word == lengths[0] - 1;
          if (rast_cmd_data !== expected || rast_cmd_last !== expected_last) begin
            report($sformatf("list %0d word %0d %s half: got %h last %b, expected %h last %b", lists_replayed,
                             replay_word, replay_high ? "high" : "low", rast_cmd_data, rast_cmd_last, expected,
                             expected_last));
          end
          if (replay_high) begin
            void'(stored.pop_front());
            replay_word++;
            if (replay_word == lengths[0]) begin
              void'(lengths.pop_front());
              replay_word = 0;
              lists_replayed <= lists_replayed + 1;
            end
          end
          replay_high = !replay_high;
        end
      end

      // Store accepted words, keeping the first 256 of a list
      if (bin_valid && bin_ready) begin
        if (filling == 0 && lists_waiting >= 2) report("bin word accepted while both banks hold lists");
        if (filling < BANK_WORDS) stored.push_back(bin_data);
        else words_discarded <= words_discarded + 1;
        filling++;
        if (bin_last) begin
          if (filling > BANK_WORDS) overflows <= overflows + 1;
          lengths.push_back(filling > BANK_WORDS ? BANK_WORDS : filling);
          filling = 0;
        end
      end

      // Check that filling never waits on the replay of the other bank
      if (rst_n && high_edges > 8 && bin_valid && !bin_ready && banks_held < 2) begin
        stall_cycles <= stall_cycles + 1;
        if (stall_cycles == READY_SLACK) report($sformatf("bin_ready low for %0d cycles with a bank free", READY_SLACK + 1));
      end else begin
        stall_cycles <= 0;
      end
    end

    // Drop stored lists once the core reset has reached the ports
    if (!rst_n && low_edges == 1) begin
      stored.delete();
      lengths.delete();
      filling     = 0;
      replay_word = 0;
      replay_high = 1'b0;
    end
    lists_pending <= lengths.size() + (filling > 0 ? 1 : 0);
  end

endmodule
