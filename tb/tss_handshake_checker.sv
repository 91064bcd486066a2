// Valid and payload hold checker
`timescale 1ns / 1ps

module tss_handshake_checker #(
  parameter string NAME  = "port",
  parameter int    INDEX = -1,
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               errors
);

  logic             waiting;
  logic [WIDTH-1:0] held_payload;
  longint           cycle;
  string            label;

  initial begin
    errors       = 0;
    waiting      = 1'b0;
    held_payload = '0;
    cycle        = 0;
    label        = INDEX < 0 ? NAME : $sformatf("%s%0d", NAME, INDEX);
  end

  // Check that an offered transfer stays offered and unchanged
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!enable) begin
      waiting <= 1'b0;
    end else begin
      if (waiting && !valid) begin
        errors <= errors + 1;
        $display("%0.3f ns [%s] ERROR: valid dropped before the transfer (cycle %0d)", $realtime, label, cycle);
      end else if (waiting && payload !== held_payload) begin
        errors <= errors + 1;
        $display("%0.3f ns [%s] ERROR: payload changed while waiting, %h to %h (cycle %0d)", $realtime, label,
                 held_payload, payload, cycle);
      end
      if (valid !== 1'b0 && valid !== 1'b1) begin
        errors <= errors + 1;
        $display("%0.3f ns [%s] ERROR: valid is unknown (cycle %0d)", $realtime, label, cycle);
      end
      waiting      <= valid === 1'b1 && ready !== 1'b1;
      held_payload <= payload;
    end
  end

endmodule
