// Two-slot queue

module tss_two_slot_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             head_load;
  logic             head_enable;
  logic             tail_enable;
  logic             head_clock;
  logic             tail_clock;

  // The pop comes from a port's ready late in the cycle, so it reaches only
  // the data path and the slot state, never a clock gate's enable: a gate's
  // clock arrives ahead of its registers' and leaves the enable less time.
  // The gates open on occupancy alone, and the head holds its data through a
  // mux when it is not loaded.
  assign head_load = pop | ~head_valid;
  assign head_enable = tail_valid | push;
  assign tail_enable = push & head_valid;
  assign full = tail_valid;

  // Slot state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= tail_valid | push | (head_valid & ~pop);
      tail_valid <= (tail_valid & ~pop) | (push & head_valid & ~pop);
    end
  end

  // Slot data. The tail takes every push behind a valid head; it is read
  // only while tail_valid is set, which a push popped at once leaves clear.
  tss_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_enable),
    .test_enable(test_enable),
    .gated_clk  (head_clock)
  );

  tss_clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (tail_enable),
    .test_enable(test_enable),
    .gated_clk  (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_load) begin
      head_data <= tail_valid ? tail_data : push_data;
    end
  end

  always_ff @(posedge tail_clock) begin
    tail_data <= push_data;
  end

  // Push only with the tail free, pop only a valid head

endmodule
