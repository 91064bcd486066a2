// Isolation bench: partition outputs unknown behind closed clamps
`timescale 1ns/1ps

module isolation_sim_tb;

  `include "riesa_tss_harness.svh"

  localparam int PROBES = `PROBES;
  localparam int RESET_CYCLES = 16;
  localparam int WRITE_CYCLE = 32;
  localparam int SETTLE_CYCLES = 16;
  localparam int FORCE_CYCLES = 512;
  localparam int ROWS = 64;
  localparam int ROW_WRITE_PERIOD = 128;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] WORD0_ADDRESS = 12'h020;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h040;

  int cycle = 0;
  int force_cycle = -1;
  int clamp_faults = 0;
  int force_faults = 0;
  int write_faults = 0;
  int row_writes = 0;
  bit forcing;
  bit table_writes;
  // Set through the forcing window, whether or not the outputs are forced
  bit forced;
  // Set while the bench drives the register port itself, and while it holds the quads off
  bit port_owned = 1'b1;
  bit quads_held = 1'b1;
  wire [0:PROBES-1] unknown;

  isolation_probes probes (.unknown(unknown));

  // Pick a mapped register three times in four, and write data without
  // reserved bits half of the time, so that writes take effect and rows of
  // the table are written during the forcing
  function automatic logic [11:0] register_address();
    if ($urandom_range(3) == 0) begin
      return 12'($urandom);
    end
    return 12'(4 * $urandom_range(16));
  endfunction

  // Drive every input with random known values. The control register is
  // never written, so run is never requested and the clamps stay closed.
  // While the table is written, the register port is the writer's and no
  // quad is offered.
  task automatic drive_random();
    bin_valid         = 1'($urandom);
    bin_data          = {$urandom, $urandom};
    bin_last          = 1'($urandom);
    rast_cmd_ready    = 1'($urandom);
    rast_quad_valid   = quads_held ? 1'b0 : 1'($urandom);
    rast_quad_data    = {$urandom, $urandom, $urandom};
    shader0_req_ready = 1'($urandom);
    shader0_rsp_valid = 1'($urandom);
    shader0_rsp_data  = {$urandom, $urandom, $urandom, $urandom, $urandom};
    shader1_req_ready = 1'($urandom);
    shader1_rsp_valid = 1'($urandom);
    shader1_rsp_data  = {$urandom, $urandom, $urandom, $urandom, $urandom};
    shader2_req_ready = 1'($urandom);
    shader2_rsp_valid = 1'($urandom);
    shader2_rsp_data  = {$urandom, $urandom, $urandom, $urandom, $urandom};
    shader3_req_ready = 1'($urandom);
    shader3_rsp_valid = 1'($urandom);
    shader3_rsp_data  = {$urandom, $urandom, $urandom, $urandom, $urandom};
    commit0_ready     = 1'($urandom);
    commit1_ready     = 1'($urandom);
    commit2_ready     = 1'($urandom);
    commit3_ready     = 1'($urandom);
    commit_done_ready = 1'($urandom);
    if (!port_owned) begin
      axi_awvalid       = 1'($urandom);
      axi_awaddr        = register_address();
      if (axi_awaddr == CONTROL_ADDRESS) begin
        axi_awaddr = 12'h008;
      end
      axi_wvalid        = 1'($urandom);
      axi_wdata         = $urandom_range(1) ? $urandom : 32'($urandom_range(63));
      axi_wstrb         = ($urandom_range(3) == 0) ? 4'($urandom) : 4'hf;
      axi_bready        = 1'($urandom);
      axi_arvalid       = 1'($urandom);
      axi_araddr        = register_address();
      axi_rready        = 1'($urandom);
    end
    scan_in           = 20'($urandom);
  endtask

  // One register write through the control port, changing the inputs at the
  // core clock's falling edge and sampling at the control clock's rising edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    address_taken = 1'b0;
    data_taken = 1'b0;
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    axi_bready  = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge ctl_clk);
      address_taken |= axi_awvalid && axi_awready === 1'b1;
      data_taken    |= axi_wvalid && axi_wready === 1'b1;
      @(negedge clk);
      axi_awvalid = axi_awvalid && !address_taken;
      axi_wvalid  = axi_wvalid && !data_taken;
    end
    do @(posedge ctl_clk); while (axi_bvalid !== 1'b1);
    if (axi_bresp !== 2'b00) begin
      write_faults++;
      $error("cycle %0d: the write to 0x%03h ended with response %b", cycle, address, axi_bresp);
    end
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  // Take the port from the random traffic: finish any half-given write with
  // an access that has no effect (a write to STATUS, or data with no byte
  // strobe), then take every response until the slave has been idle for four
  // control cycles, so that the next response is the bench's own
  task automatic drain_port();
    int quiet;
    quiet = 0;
    @(negedge clk);
    port_owned  = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b1;
    axi_rready  = 1'b1;
    while (quiet < 4) begin
      @(posedge ctl_clk);
      if (axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1
          && axi_bvalid === 1'b0 && axi_rvalid === 1'b0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      @(negedge clk);
      axi_awvalid = axi_awready === 1'b1 && axi_wready !== 1'b1;
      axi_awaddr  = 12'h008;
      axi_wvalid  = axi_wready === 1'b1 && axi_awready !== 1'b1;
      axi_wdata   = '0;
      axi_wstrb   = 4'h0;
    end
    axi_rready = 1'b0;
  endtask

  // Write every draw-state row through the register port, each from staging
  // words of its own, because the RAM model reads an unwritten word as unknown
  task automatic write_table();
    for (int row = 0; row < ROWS; row++) begin
      axi_write(WORD0_ADDRESS, $urandom);
      axi_write(COMMIT_ADDRESS, 32'(row));
    end
  endtask

  initial begin
    forcing = $test$plusargs("force");
    table_writes = !$test$plusargs("no_table_writes");
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    shd_power_good = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    drive_random();
    $display("isolation sim: %0d probes, partition outputs %s for %0d cycles, draw-state table %s",
             PROBES, forcing ? "forced unknown" : "free", FORCE_CYCLES,
             table_writes ? "written first" : "left unwritten");
    wait (cycle == WRITE_CYCLE);
    if (table_writes) begin
      write_table();
    end
    @(negedge clk);
    port_owned = 1'b0;
    quads_held = 1'b0;
    force_cycle = cycle + SETTLE_CYCLES;
    $display("isolation sim: table written by cycle %0d, %0d failed writes, forcing from cycle %0d",
             cycle, write_faults, force_cycle);

    // Rewrite a row now and then through the forcing, so that the table's
    // probe sees writes with the outputs forced
    forever begin
      wait (cycle > force_cycle && cycle % ROW_WRITE_PERIOD == 0);
      drain_port();
      axi_write(WORD0_ADDRESS, $urandom);
      axi_write(COMMIT_ADDRESS, 32'($urandom_range(ROWS - 1)));
      row_writes++;
      @(negedge clk);
      port_owned = 1'b0;
    end
  end

  // Release the resets, force the partition outputs, and turn power good now and then
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES) begin
      #(CORE_PERIOD / 4);
      rst_n = 1'b1;
      ctl_rst_n = 1'b1;
    end
    if (cycle == force_cycle && forcing) begin
      #(CORE_PERIOD / 4);
      probes.force_partition_outputs();
    end
    if (cycle % 37 == 20) begin
      #(CORE_PERIOD / 4);
      shd_power_good = 1'($urandom);
    end
  end

  // Record the unknown probes in the middle of each cycle once the force is on, and change the inputs
  always @(negedge clk) begin
    forced = force_cycle >= 0 && cycle >= force_cycle;
    if (force_cycle >= 0 && cycle > force_cycle) begin
      string line;
      line = "";
      for (int index = 0; index < PROBES; index++) begin
        if (unknown[index]) begin
          line = $sformatf("%s %0d", line, index);
        end
      end
      if (line != "") begin
        $display("X %0d:%s", cycle, line);
      end
      if (forcing && !probes.outputs_unknown()) begin
        force_faults++;
        $error("cycle %0d: a forced partition output is known", cycle);
      end
      if (probes.partition_resets() !== 4'b0000) begin
        clamp_faults++;
        $error("cycle %0d: the partitions are out of reset, so the clamps are open", cycle);
      end
    end
    drive_random();
    if (force_cycle >= 0 && cycle == force_cycle + FORCE_CYCLES) begin
      $display("isolation sim: %0d rows rewritten during the forcing", row_writes);
      probes.report_srams();
      $display("ISOLATION DONE PROBES %0d CYCLES %0d CLAMP FAULTS %0d FORCE FAULTS %0d WRITE FAULTS %0d SRAM EDGES %0d",
               PROBES, FORCE_CYCLES, clamp_faults, force_faults, write_faults, probes.sram_edges());
      $finish;
    end
  end

endmodule
