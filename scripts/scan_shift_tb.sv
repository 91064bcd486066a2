// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime PERIOD = 10.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  // Hold shift: scan enable and test mode high, one shift clock on every clock port.
  // The functional inputs stay open, since shift must not depend on them.
`ifdef TOP_LEVEL
  riesa_tss dut (
    .clk           (clock),
    .ctl_clk       (clock),
    .rst_n         (1'b0),
    .ctl_rst_n     (1'b0),
    .shd_power_good(1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  tss_partition dut (
    .clk      (clock),
    .rst_n    (1'b0),
    .scan_en  (1'b1),
    .test_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(PERIOD / 2) clock = ~clock;

  // SRAM chip and write enables, listed from the netlist by scan_shift.py
  `include "scan_shift_srams.svh"

  // Count every change of a chip enable once the shift has begun, since a macro must see
  // neither a read nor a write at any edge while scan_en is high
  bit watching = 1'b0;
  int enable_changes [SRAMS];
  int enabled_samples [SRAMS];
  int write_samples [SRAMS];
  int samples = 0;

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_watch
    always @(sram_enable[sram]) begin
      if (watching) begin
        enable_changes[sram]++;
      end
    end
  end

  task automatic sample_srams();
    samples++;
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (sram_enable[sram] !== 1'b0) begin
        enabled_samples[sram]++;
      end
      if (sram_write[sram] !== 1'b0) begin
        write_samples[sram]++;
      end
    end
  endtask

  int   cycles;
  bit   shifted_in [CHAINS][];
  logic shifted_out [CHAINS][];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    foreach (shifted_in[chain]) begin
      shifted_in[chain] = new[cycles];
      shifted_out[chain] = new[cycles];
    end
    $display("scan shift: %0d chains, %0d shift cycles, %0d SRAMs watched", CHAINS, cycles, SRAMS);

    // Start watching the SRAMs once the constant inputs have settled, before the first rising edge
    #(PERIOD / 4);
    watching = 1'b1;
    sample_srams();

    // Sample every scan output and SRAM enable, then present the next bit, between rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      sample_srams();
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle] = 1'($urandom);
        scan_in[chain] = shifted_in[chain][cycle];
      end
      if (cycle % 1000 == 999) begin
        $display("scan shift: %0d cycles", cycle + 1);
      end
    end

    // Take each chain's length from its first known output, then compare every later bit
    // with the bit shifted in that many cycles before, inverted once for each SDFH cell
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int first_mismatch;
      length = -1;
      for (int cycle = 0; cycle < cycles && length < 0; cycle++) begin
        if (!$isunknown(shifted_out[chain][cycle])) begin
          length = cycle;
        end
      end
      if (length < 0) begin
        $display("CHAIN %0d LENGTH none CHECKED 0 MISMATCHES 0 FIRST -1", chain);
        continue;
      end
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - length] ^ 1'(length % 2))) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end
      $display("CHAIN %0d LENGTH %0d CHECKED %0d MISMATCHES %0d FIRST %0d",
               chain, length, cycles - length, mismatches, first_mismatch);
    end

    // Report each SRAM: a chip enable that is ever high, unknown or changing fails the check
    for (int sram = 0; sram < SRAMS; sram++) begin
      $display("SRAM %0d SAMPLES %0d ENABLED %0d CHANGES %0d WRITE %0d",
               sram, samples, enabled_samples[sram], enable_changes[sram], write_samples[sram]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
