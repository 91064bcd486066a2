// Retiring-tail miter

module tail_retiring_miter (
  input logic        clk,
  input logic        reset_n,
  input logic        insert_valid,
  input logic [63:0] insert_descriptor,
  input logic        dispatch_allowed,
  input logic        retire_valid,
  input logic [5:0]  retire_position,
  input logic [6:0]  retire_entry
);

  localparam int WINDOW_DEPTH = 128;
  localparam int POSITIONS    = 64;

  logic [17:0] reference_observed;
  logic [17:0] mutant_observed;
  logic        started = 1'b0;

  tail_retiring_pair #(.MUTANT(1'b0)) u_reference (.*, .observed(reference_observed));
  tail_retiring_pair #(.MUTANT(1'b1)) u_mutant (.*, .observed(mutant_observed));

  // Start both pairs from a reset
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!reset_n);
  end

  // Keep every clock gate's latch open between steps
  // Each step of the proof is one rising edge, so a gated register then takes
  // the enable of its own cycle, as it does behind the clock gate.
  always_comb begin
    assume (!clk);
  end

  // Commit only an allocated entry, as the partition's commit unit does
  always_comb begin
    assume (!retire_valid || u_reference.u_window.allocated[retire_entry]);
  end

  // Check the outputs, then the state that makes the check inductive
  always_comb begin
    if (started) begin
      assert (reference_observed == mutant_observed);

      // Equal window order and entry state, and equal busy positions
      assert (u_reference.u_window.head == u_mutant.u_window.head);
      assert (u_reference.u_window.head_wrap == u_mutant.u_window.head_wrap);
      assert (u_reference.u_window.tail == u_mutant.u_window.tail);
      assert (u_reference.u_window.tail_wrap == u_mutant.u_window.tail_wrap);
      assert (u_reference.u_window.from_head == u_mutant.u_window.from_head);
      assert (u_reference.u_window.allocated == u_mutant.u_window.allocated);
      assert (u_reference.u_window.ready == u_mutant.u_window.ready);
      assert (u_reference.g_reference.u_scoreboard.busy == u_mutant.g_mutant.u_scoreboard.busy);

      // Equal tails at busy positions
      for (int p = 0; p < POSITIONS; p++) begin
        if (u_reference.g_reference.u_scoreboard.busy[p]) begin
          assert (u_reference.g_reference.u_scoreboard.tail[p] == u_mutant.g_mutant.u_scoreboard.tail[p]);
        end
      end

      // Equal successors at allocated entries; a freed entry may differ until it is allocated again
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        if (u_reference.u_window.allocated[e]) begin
          assert (u_reference.u_window.next_valid[e] == u_mutant.u_window.next_valid[e]);
          if (u_reference.u_window.next_valid[e]) begin
            assert (u_reference.u_window.next_entry[e] == u_mutant.u_window.next_entry[e]);
          end
        end
      end

      // Keep allocated entries between the head and the tail, so the tail is free unless the window is full
      if (u_reference.u_window.head_wrap == u_reference.u_window.tail_wrap) begin
        assert (u_reference.u_window.head <= u_reference.u_window.tail);
      end else begin
        assert (u_reference.u_window.tail <= u_reference.u_window.head);
      end
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        if (u_reference.u_window.allocated[e]) begin
          if (u_reference.u_window.head_wrap == u_reference.u_window.tail_wrap) begin
            assert (7'(e) >= u_reference.u_window.head && 7'(e) < u_reference.u_window.tail);
          end else begin
            assert (7'(e) >= u_reference.u_window.head || 7'(e) < u_reference.u_window.tail);
          end
        end
      end
    end
  end

endmodule
