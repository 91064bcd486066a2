// Descriptor RAM with free read data

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Leave rd_out undriven, so the solver chooses it in every cycle
  // The read data reaches only the descriptor output, which is not compared.
  // Both pairs drive the RAM's pins from compared signals, so they would read
  // the same data.

endmodule
