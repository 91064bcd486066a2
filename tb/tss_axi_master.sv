// AXI4-Lite master
`timescale 1ns / 1ps

module tss_axi_master (
  input  logic        ctl_clk,
  input  int          delay_percent,
  input  logic        abort,
  input  logic        check_enable,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  output int          errors
);

  localparam int  TIMEOUT_CYCLES = 4000;
  localparam real DRIVE_POINT    = 0.2;
  localparam real SAMPLE_POINT   = 0.65;

  // Drive and sample between the edges. A task resumed by an edge may run after the design's flops have
  // updated at that edge, so a change made there could be taken in the same cycle.
  real  ctl_period;
  logic write_active;
  logic read_active;
  int   write_idle_edges;
  int   read_idle_edges;

  // Requests waiting per channel, and results by request number
  logic [49:0] write_requests [$];
  logic [11:0] read_requests [$];
  int          writes_submitted;
  int          writes_completed;
  int          reads_submitted;
  int          reads_completed;
  logic [2:0]  write_results [64];
  logic [34:0] read_results [64];

  initial begin
    axi_awvalid      = 1'b0;
    axi_awaddr       = '0;
    axi_wvalid       = 1'b0;
    axi_wdata        = '0;
    axi_wstrb        = '0;
    axi_bready       = 1'b0;
    axi_arvalid      = 1'b0;
    axi_araddr       = '0;
    axi_rready       = 1'b0;
    errors           = 0;
    write_active     = 1'b0;
    read_active      = 1'b0;
    write_idle_edges = 0;
    read_idle_edges  = 0;
    writes_submitted = 0;
    writes_completed = 0;
    reads_submitted  = 0;
    reads_completed  = 0;
    ctl_period       = 2.5;
  end

  // Measure the clock period
  initial begin
    realtime first_edge;
    @(posedge ctl_clk);
    first_edge = $realtime;
    @(posedge ctl_clk);
    ctl_period = $realtime - first_edge;
  end

  // Queue a write (order 0 random, 1 address first, 2 data first, 3 together) and return its number
  function automatic int submit_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                      input int order);
    write_requests.push_back({2'(order), strobe, data, address});
    writes_submitted++;
    return writes_submitted;
  endfunction

  function automatic int submit_read(input logic [11:0] address);
    read_requests.push_back(address);
    reads_submitted++;
    return reads_submitted;
  endfunction

  // Result of a finished write: aborted, then the response
  function automatic logic [2:0] write_result(input int number);
    return write_results[number % 64];
  endfunction

  // Result of a finished read: aborted, response, then the data
  function automatic logic [34:0] read_result(input int number);
    return read_results[number % 64];
  endfunction

  // Draw a short random wait
  function automatic int draw_delay();
    int cycles;
    cycles = 0;
    while (cycles < 6 && $urandom_range(99) < delay_percent) cycles++;
    return cycles;
  endfunction

  function automatic void report(input string message);
    errors++;
    $display("%0.3f ns [axi] ERROR: %s", $realtime, message);
  endfunction

  // Write one register, address and data in the given order (0 random, 1 address first, 2 data first, 3 together)
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, output logic [1:0] response, output logic aborted);
    int         address_wait;
    int         data_wait;
    int         response_wait;
    int         cycles;
    logic       address_done;
    logic       data_done;
    logic       address_taken;
    logic       data_taken;
    logic       response_taken;
    logic       stop;
    logic [1:0] sampled_response;
    address_wait  = draw_delay();
    data_wait     = draw_delay();
    response_wait = draw_delay();
    if (order == 1) data_wait = address_wait + 2 + draw_delay();
    if (order == 2) address_wait = data_wait + 2 + draw_delay();
    if (order == 3) data_wait = address_wait;
    address_done = 1'b0;
    data_done    = 1'b0;
    aborted      = 1'b0;
    response     = 2'b00;
    cycles       = 0;
    write_active = 1'b1;

    // Offer address and data, each after its own wait
    while (!(address_done && data_done) && !aborted) begin
      #(ctl_period * DRIVE_POINT);
      axi_awvalid = !address_done && cycles >= address_wait;
      axi_awaddr  = axi_awvalid ? address : 12'($urandom);
      axi_wvalid  = !data_done && cycles >= data_wait;
      axi_wdata   = axi_wvalid ? data : $urandom;
      axi_wstrb   = axi_wvalid ? strobe : 4'($urandom);
      axi_bready  = 1'b0;
      #(ctl_period * (SAMPLE_POINT - DRIVE_POINT));
      if (check_enable && !abort && axi_bvalid) report($sformatf("bvalid before the write to 0x%03h was complete", address));
      address_taken = axi_awvalid && axi_awready;
      data_taken    = axi_wvalid && axi_wready;
      stop          = abort;
      @(posedge ctl_clk);
      if (address_taken) address_done = 1'b1;
      if (data_taken) data_done = 1'b1;
      if (stop) aborted = 1'b1;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        report($sformatf("write to 0x%03h not accepted", address));
        aborted = 1'b1;
      end
    end

    // Take the response after a random wait
    cycles = 0;
    while (!aborted) begin
      #(ctl_period * DRIVE_POINT);
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_bready  = cycles >= response_wait;
      #(ctl_period * (SAMPLE_POINT - DRIVE_POINT));
      response_taken   = axi_bvalid && axi_bready;
      sampled_response = axi_bresp;
      stop             = abort;
      @(posedge ctl_clk);
      if (response_taken) begin
        response = sampled_response;
        break;
      end
      if (stop) aborted = 1'b1;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        report($sformatf("no write response for 0x%03h", address));
        aborted = 1'b1;
      end
    end
    write_active = 1'b0;
  endtask

  // Read one register
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output logic aborted);
    int          address_wait;
    int          response_wait;
    int          cycles;
    logic        address_done;
    logic        address_taken;
    logic        data_taken;
    logic        stop;
    logic [33:0] sampled;
    address_wait  = draw_delay();
    response_wait = draw_delay();
    address_done  = 1'b0;
    aborted       = 1'b0;
    response      = 2'b00;
    data          = '0;
    cycles        = 0;
    read_active   = 1'b1;

    // Offer the address
    while (!address_done && !aborted) begin
      #(ctl_period * DRIVE_POINT);
      axi_arvalid = cycles >= address_wait;
      axi_araddr  = axi_arvalid ? address : 12'($urandom);
      axi_rready  = 1'b0;
      #(ctl_period * (SAMPLE_POINT - DRIVE_POINT));
      if (check_enable && !abort && axi_rvalid) report($sformatf("rvalid before the read of 0x%03h was accepted", address));
      address_taken = axi_arvalid && axi_arready;
      stop          = abort;
      @(posedge ctl_clk);
      if (address_taken) address_done = 1'b1;
      if (stop) aborted = 1'b1;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        report($sformatf("read of 0x%03h not accepted", address));
        aborted = 1'b1;
      end
    end

    // Take the data after a random wait
    cycles = 0;
    while (!aborted) begin
      #(ctl_period * DRIVE_POINT);
      axi_arvalid = 1'b0;
      axi_rready  = cycles >= response_wait;
      #(ctl_period * (SAMPLE_POINT - DRIVE_POINT));
      data_taken = axi_rvalid && axi_rready;
      sampled    = {axi_rresp, axi_rdata};
      stop       = abort;
      @(posedge ctl_clk);
      if (data_taken) begin
        {response, data} = sampled;
        break;
      end
      if (stop) aborted = 1'b1;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        report($sformatf("no read data for 0x%03h", address));
        aborted = 1'b1;
      end
    end
    read_active = 1'b0;
  endtask

  // Serve the write requests in order, idling between them
  initial begin
    logic [49:0] request;
    logic [1:0]  response;
    logic        aborted;
    forever begin
      if (write_requests.size() == 0) begin
        #(ctl_period * DRIVE_POINT);
        axi_awvalid = 1'b0;
        axi_awaddr  = 12'($urandom);
        axi_wvalid  = 1'b0;
        axi_wdata   = $urandom;
        axi_wstrb   = 4'($urandom);
        axi_bready  = 1'b0;
        @(posedge ctl_clk);
      end else begin
        request = write_requests.pop_front();
        write(request[11:0], request[43:12], request[47:44], int'(request[49:48]), response, aborted);
        write_results[(writes_completed + 1) % 64] = {aborted, response};
        writes_completed++;
      end
    end
  end

  // Serve the read requests in order, idling between them
  initial begin
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    logic        aborted;
    forever begin
      if (read_requests.size() == 0) begin
        #(ctl_period * DRIVE_POINT);
        axi_arvalid = 1'b0;
        axi_araddr  = 12'($urandom);
        axi_rready  = 1'b0;
        @(posedge ctl_clk);
      end else begin
        address = read_requests.pop_front();
        read(address, data, response, aborted);
        read_results[(reads_completed + 1) % 64] = {aborted, response, data};
        reads_completed++;
      end
    end
  end

  // Check that no response appears without an access
  always @(posedge ctl_clk) begin
    write_idle_edges <= write_active ? 0 : write_idle_edges + 1;
    read_idle_edges  <= read_active ? 0 : read_idle_edges + 1;
    if (check_enable && !abort && write_idle_edges > 2 && axi_bvalid) report("bvalid with no write outstanding");
    if (check_enable && !abort && read_idle_edges > 2 && axi_rvalid) report("rvalid with no read outstanding");
  end

endmodule
