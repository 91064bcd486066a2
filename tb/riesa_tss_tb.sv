// Riesa-TSS top-level testbench
`timescale 1ns / 1ps

module riesa_tss_tb;

  // Register map
  localparam logic [11:0] ID_ADDRESS        = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS   = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS    = 12'h008;
  localparam logic [11:0] ERROR_ADDRESS     = 12'h00c;
  localparam logic [11:0] ACCEPTED_ADDRESS  = 12'h010;
  localparam logic [11:0] COMMITTED_ADDRESS = 12'h014;
  localparam logic [11:0] TILES_ADDRESS     = 12'h018;
  localparam logic [11:0] WORD0_ADDRESS     = 12'h020;
  localparam logic [11:0] COMMIT_ADDRESS    = 12'h040;
  localparam logic [31:0] ID_VALUE          = 32'h7553_0001;

  // Register fields
  localparam logic [31:0] RUN_SET             = 32'h1;
  localparam logic [31:0] RUN_CLEAR           = 32'h2;
  localparam logic [31:0] SHADER_RESET_DONE   = 32'h4;
  localparam logic [31:0] RUNNING             = 32'h001;
  localparam logic [31:0] DRAINING            = 32'h002;
  localparam logic [31:0] POWER_GOOD          = 32'h004;
  localparam logic [31:0] SHADER_RESET_NEEDED = 32'h008;
  localparam logic [31:0] CORE_RESET          = 32'h010;
  localparam logic [31:0] DRAW_STATE_BUSY     = 32'h020;
  localparam logic [31:0] RUN_REQUESTED       = 32'h040;
  localparam logic [31:0] PARTITIONS_IDLE     = 32'hf00;
  localparam logic [31:0] STATUS_DEFINED      = 32'hf7f;
  localparam logic [31:0] POWER_LOST          = 32'h1;
  localparam logic [31:0] BIN_OVERFLOW        = 32'h2;
  localparam logic [31:0] QUAD_RESERVED       = 32'h4;
  localparam logic [31:0] RESPONSE            = 32'h8;
  localparam logic [1:0]  OKAY                = 2'b00;
  localparam logic [1:0]  SLVERR              = 2'b10;

  localparam int     ERROR_LIMIT    = 25;
  localparam longint NEVER          = 64'h7fff_ffff_ffff_ffff;
  localparam int     STALL_LIMIT    = 6000;
  localparam int     RESPONSE_SLACK = 8;
  localparam int     WINDOW_DEPTH   = 128;

  // Commit ready modes of the tile buffer model
  localparam int READY_RANDOM    = 0;
  localparam int READY_LOW       = 1;
  localparam int READY_HIGH      = 2;
  localparam int READY_HOLD_LAST = 3;

  // Clocks, resets, power and test
  real         period_ns;
  logic        clk;
  logic        ctl_clk;
  logic        rst_n;
  logic        ctl_rst_n;
  logic        shd_power_good;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Bin stream, rasterizer and tile handshake
  logic         bin_valid;
  logic         bin_ready;
  logic [63:0]  bin_data;
  logic         bin_last;
  logic         rast_cmd_valid;
  logic         rast_cmd_ready;
  logic [31:0]  rast_cmd_data;
  logic         rast_cmd_last;
  logic         rast_quad_valid;
  logic         rast_quad_ready;
  logic [95:0]  rast_quad_data;
  logic         commit_done_valid;
  logic         commit_done_ready;

  // Shader and commit ports by partition
  logic         shader_req_valid [4];
  logic         shader_req_ready [4];
  logic [79:0]  shader_req_data [4];
  logic         shader_rsp_valid [4];
  logic         shader_rsp_ready [4];
  logic [135:0] shader_rsp_data [4];
  logic         commit_valid [4];
  logic         commit_ready [4];
  logic [127:0] commit_data [4];
  logic [15:0]  commit_byte_en [4];
  logic [7:0]   commit_row [4];
  logic         commit_tile [4];

  // Control port
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // Traffic settings
  int   bin_gap_percent;
  int   quad_gap_percent;
  int   cmd_ready_percent;
  int   req_ready_percent;
  int   rsp_gap_percent;
  int   commit_ready_percent;
  int   done_ready_percent;
  int   axi_delay_percent;
  int   round_trip;
  int   jitter;
  logic hold_done;
  logic shader_flush;
  logic rast_flush;
  logic rast_keep;
  logic axi_abort;
  logic clear_latency;
  logic partitions_reset;

  // Expectations that the test sets
  string  test_name;
  logic   check_enable;
  longint closed_from;
  longint closed_until;
  logic   partitions_running;
  logic   partitions_dropping;
  logic [63:0] row_config [64];
  logic        row_used [64];
  logic [31:0] expected_errors;

  // Bench state
  longint cycle;
  int     tb_errors;
  int     core_low_edges;
  int     core_high_edges;
  int     ctl_low_edges;
  int     ctl_high_edges;
  logic   core_reset_seen;
  logic   ctl_reset_seen;
  int     core_first_transfer;
  int     ctl_first_transfer;
  int     response_stall [4];
  int     last_commit_total;
  longint last_commit_cycle;
  int     next_progress;
  int     bin_stall_cycles;
  int     replay_held_cycles;
  longint watchdog_cycles;

  // Port events by partition and position, for the directed tests
  longint accept_edge [4][64];
  longint request_edge [4][64];
  logic   request_seen [4][64];
  longint last_beat_edge [4][64];
  int     request_count [4][64];
  logic [5:0] request_log [4][$];
  logic   request_logging;
  int     done_valid_edges;
  int     tile_one_beats;

  // Counts from the models
  int quads_accepted;
  int quads_committed;
  int tiles_done;
  int tiles_ended;
  int tiles_open;
  int total_committed;
  int outstanding;
  int dispatched;
  int bogus_beats;
  int reserved_quads;
  int ambiguous_old;
  int ambiguous_new;
  int latency_max;
  int latency_count;
  int quads_lost;
  int model_errors;
  int overflows;
  int words_discarded;
  int lists_pending;
  int replay_errors;
  int words_waiting;
  int quads_sent;
  int quads_waiting;
  int quads_kept;
  int axi_errors;
  int in_flight [4];
  int injected [4];
  int shader_errors [4];
  int checker_errors [12];
  logic core_port_check;
  logic ctl_port_check;
  logic partition_port_check;

  // Design under test
  riesa_tss dut (
    .clk               (clk),
    .ctl_clk           (ctl_clk),
    .rst_n             (rst_n),
    .ctl_rst_n         (ctl_rst_n),
    .shd_power_good    (shd_power_good),
    .bin_valid         (bin_valid),
    .bin_ready         (bin_ready),
    .bin_data          (bin_data),
    .bin_last          (bin_last),
    .rast_cmd_valid    (rast_cmd_valid),
    .rast_cmd_ready    (rast_cmd_ready),
    .rast_cmd_data     (rast_cmd_data),
    .rast_cmd_last     (rast_cmd_last),
    .rast_quad_valid   (rast_quad_valid),
    .rast_quad_ready   (rast_quad_ready),
    .rast_quad_data    (rast_quad_data),
    .commit_done_valid (commit_done_valid),
    .commit_done_ready (commit_done_ready),
    .shader0_req_valid (shader_req_valid[0]),
    .shader0_req_ready (shader_req_ready[0]),
    .shader0_req_data  (shader_req_data[0]),
    .shader0_rsp_valid (shader_rsp_valid[0]),
    .shader0_rsp_ready (shader_rsp_ready[0]),
    .shader0_rsp_data  (shader_rsp_data[0]),
    .shader1_req_valid (shader_req_valid[1]),
    .shader1_req_ready (shader_req_ready[1]),
    .shader1_req_data  (shader_req_data[1]),
    .shader1_rsp_valid (shader_rsp_valid[1]),
    .shader1_rsp_ready (shader_rsp_ready[1]),
    .shader1_rsp_data  (shader_rsp_data[1]),
    .shader2_req_valid (shader_req_valid[2]),
    .shader2_req_ready (shader_req_ready[2]),
    .shader2_req_data  (shader_req_data[2]),
    .shader2_rsp_valid (shader_rsp_valid[2]),
    .shader2_rsp_ready (shader_rsp_ready[2]),
    .shader2_rsp_data  (shader_rsp_data[2]),
    .shader3_req_valid (shader_req_valid[3]),
    .shader3_req_ready (shader_req_ready[3]),
    .shader3_req_data  (shader_req_data[3]),
    .shader3_rsp_valid (shader_rsp_valid[3]),
    .shader3_rsp_ready (shader_rsp_ready[3]),
    .shader3_rsp_data  (shader_rsp_data[3]),
    .commit0_valid     (commit_valid[0]),
    .commit0_ready     (commit_ready[0]),
    .commit0_data      (commit_data[0]),
    .commit0_byte_en   (commit_byte_en[0]),
    .commit0_row       (commit_row[0]),
    .commit0_tile      (commit_tile[0]),
    .commit1_valid     (commit_valid[1]),
    .commit1_ready     (commit_ready[1]),
    .commit1_data      (commit_data[1]),
    .commit1_byte_en   (commit_byte_en[1]),
    .commit1_row       (commit_row[1]),
    .commit1_tile      (commit_tile[1]),
    .commit2_valid     (commit_valid[2]),
    .commit2_ready     (commit_ready[2]),
    .commit2_data      (commit_data[2]),
    .commit2_byte_en   (commit_byte_en[2]),
    .commit2_row       (commit_row[2]),
    .commit2_tile      (commit_tile[2]),
    .commit3_valid     (commit_valid[3]),
    .commit3_ready     (commit_ready[3]),
    .commit3_data      (commit_data[3]),
    .commit3_byte_en   (commit_byte_en[3]),
    .commit3_row       (commit_row[3]),
    .commit3_tile      (commit_tile[3]),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Port checks are off from the first edge of a reset until the ports have reopened
  assign core_port_check      = check_enable && rst_n && core_high_edges >= 5;
  assign ctl_port_check       = check_enable && ctl_rst_n && ctl_high_edges >= 5;
  assign partition_port_check = core_port_check && !partitions_dropping;

  // Upstream and downstream models
  tss_bin_driver u_bin_driver (
    .clk          (clk),
    .enable       (check_enable),
    .gap_percent  (bin_gap_percent),
    .bin_valid    (bin_valid),
    .bin_ready    (bin_ready),
    .bin_data     (bin_data),
    .bin_last     (bin_last),
    .words_waiting(words_waiting)
  );

  tss_rasterizer_model u_rasterizer (
    .clk              (clk),
    .enable           (check_enable),
    .flush            (rast_flush),
    .keep_offered     (rast_keep),
    .cmd_ready_percent(cmd_ready_percent),
    .gap_percent      (quad_gap_percent),
    .rast_cmd_valid   (rast_cmd_valid),
    .rast_cmd_ready   (rast_cmd_ready),
    .rast_cmd_data    (rast_cmd_data),
    .rast_cmd_last    (rast_cmd_last),
    .rast_quad_valid  (rast_quad_valid),
    .rast_quad_ready  (rast_quad_ready),
    .rast_quad_data   (rast_quad_data),
    .quads_sent       (quads_sent),
    .quads_waiting    (quads_waiting),
    .quads_kept       (quads_kept)
  );

  for (genvar p = 0; p < 4; p++) begin : g_shader
    tss_shader_model #(.PARTITION(p)) u_shader (
      .clk           (clk),
      .enable        (check_enable),
      .flush         (shader_flush),
      .round_trip    (round_trip),
      .jitter        (jitter),
      .ready_percent (req_ready_percent),
      .gap_percent   (rsp_gap_percent),
      .req_valid     (shader_req_valid[p]),
      .req_ready     (shader_req_ready[p]),
      .req_data      (shader_req_data[p]),
      .rsp_valid     (shader_rsp_valid[p]),
      .rsp_ready     (shader_rsp_ready[p]),
      .rsp_data      (shader_rsp_data[p]),
      .in_flight     (in_flight[p]),
      .injected      (injected[p]),
      .errors        (shader_errors[p])
    );
  end

  tss_tile_buffer_model u_tile_buffer (
    .clk               (clk),
    .ready_percent     (commit_ready_percent),
    .done_ready_percent(done_ready_percent),
    .hold_done         (hold_done),
    .commit_valid      (commit_valid),
    .commit_row        (commit_row),
    .commit_ready      (commit_ready),
    .commit_done_valid (commit_done_valid),
    .commit_done_ready (commit_done_ready)
  );

  tss_axi_master u_axi (
    .ctl_clk      (ctl_clk),
    .delay_percent(axi_delay_percent),
    .abort        (axi_abort),
    .check_enable (ctl_port_check),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .errors       (axi_errors)
  );

  // Checkers
  tss_invariants u_invariants (.*);
  tss_reference_model u_model (
    .clk              (clk),
    .ctl_clk          (ctl_clk),
    .rst_n            (rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .check_enable     (check_enable),
    .clear_latency    (clear_latency),
    .partitions_reset (partitions_reset),
    .rast_cmd_valid   (rast_cmd_valid),
    .rast_cmd_ready   (rast_cmd_ready),
    .rast_cmd_last    (rast_cmd_last),
    .rast_quad_valid  (rast_quad_valid),
    .rast_quad_ready  (rast_quad_ready),
    .rast_quad_data   (rast_quad_data),
    .commit_done_valid(commit_done_valid),
    .commit_done_ready(commit_done_ready),
    .req_valid        (shader_req_valid),
    .req_ready        (shader_req_ready),
    .req_data         (shader_req_data),
    .rsp_valid        (shader_rsp_valid),
    .rsp_ready        (shader_rsp_ready),
    .rsp_data         (shader_rsp_data),
    .commit_valid     (commit_valid),
    .commit_ready     (commit_ready),
    .commit_data      (commit_data),
    .commit_byte_en   (commit_byte_en),
    .commit_row       (commit_row),
    .commit_tile      (commit_tile),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bresp        (axi_bresp),
    .axi_bready       (axi_bready),
    .quads_accepted   (quads_accepted),
    .quads_committed  (quads_committed),
    .tiles_done       (tiles_done),
    .tiles_ended      (tiles_ended),
    .tiles_open       (tiles_open),
    .total_committed  (total_committed),
    .outstanding      (outstanding),
    .dispatched       (dispatched),
    .bogus_beats      (bogus_beats),
    .reserved_quads   (reserved_quads),
    .ambiguous_old    (ambiguous_old),
    .ambiguous_new    (ambiguous_new),
    .latency_max      (latency_max),
    .latency_count    (latency_count),
    .quads_lost       (quads_lost),
    .errors           (model_errors)
  );

  tss_replay_checker u_replay (
    .clk            (clk),
    .rst_n          (rst_n),
    .check_enable   (check_enable),
    .bin_valid      (bin_valid),
    .bin_ready      (bin_ready),
    .bin_data       (bin_data),
    .bin_last       (bin_last),
    .rast_cmd_valid (rast_cmd_valid),
    .rast_cmd_ready (rast_cmd_ready),
    .rast_cmd_data  (rast_cmd_data),
    .rast_cmd_last  (rast_cmd_last),
    .overflows      (overflows),
    .words_discarded(words_discarded),
    .lists_pending  (lists_pending),
    .errors         (replay_errors)
  );

  tss_handshake_checker #(.NAME("rast_cmd"), .WIDTH(33)) u_cmd_check (
    .clk(clk), .enable(core_port_check), .valid(rast_cmd_valid), .ready(rast_cmd_ready),
    .payload({rast_cmd_last, rast_cmd_data}), .errors(checker_errors[0])
  );

  tss_handshake_checker #(.NAME("commit_done"), .WIDTH(1)) u_done_check (
    .clk(clk), .enable(core_port_check), .valid(commit_done_valid), .ready(commit_done_ready),
    .payload(1'b0), .errors(checker_errors[1])
  );

  for (genvar p = 0; p < 4; p++) begin : g_port_check
    tss_handshake_checker #(.NAME("shader_req"), .INDEX(p), .WIDTH(80)) u_request_check (
      .clk(clk), .enable(partition_port_check), .valid(shader_req_valid[p]), .ready(shader_req_ready[p]),
      .payload(shader_req_data[p]), .errors(checker_errors[2+p])
    );
    tss_handshake_checker #(.NAME("commit"), .INDEX(p), .WIDTH(153)) u_commit_check (
      .clk(clk), .enable(partition_port_check), .valid(commit_valid[p]), .ready(commit_ready[p]),
      .payload({commit_tile[p], commit_row[p], commit_byte_en[p], commit_data[p]}), .errors(checker_errors[6+p])
    );
  end

  tss_handshake_checker #(.NAME("axi_b"), .WIDTH(2)) u_write_response_check (
    .clk(ctl_clk), .enable(ctl_port_check && !axi_abort), .valid(axi_bvalid), .ready(axi_bready),
    .payload(axi_bresp), .errors(checker_errors[10])
  );

  tss_handshake_checker #(.NAME("axi_r"), .WIDTH(34)) u_read_response_check (
    .clk(ctl_clk), .enable(ctl_port_check && !axi_abort), .valid(axi_rvalid), .ready(axi_rready),
    .payload({axi_rresp, axi_rdata}), .errors(checker_errors[11])
  );

  // Generate clk and the edge-aligned ctl_clk at half its rate
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    clk     = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      ctl_clk = !ctl_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  function automatic void tb_error(input string message);
    tb_errors++;
    $display("%0.3f ns [tb] ERROR: %s (cycle %0d)", $realtime, message, cycle);
  endfunction

  function automatic int total_errors();
    int total;
    total = tb_errors + model_errors + replay_errors + axi_errors;
    for (int p = 0; p < 4; p++) total += shader_errors[p];
    for (int i = 0; i < 12; i++) total += checker_errors[i];
    return total;
  endfunction

  // Check that every valid and ready output of the core domain is low
  // The shader and commit ports close one edge after the core's own ports.
  function automatic void check_core_closed(input string when, input logic with_partitions);
    logic open;
    open = bin_ready || rast_cmd_valid || rast_quad_ready || commit_done_valid;
    if (with_partitions) begin
      for (int p = 0; p < 4; p++) open |= shader_req_valid[p] || shader_rsp_ready[p] || commit_valid[p];
    end
    if (open !== 1'b0) begin
      tb_error({$sformatf("core port open %s: bin_ready %b rast_cmd_valid %b rast_quad_ready %b commit_done_valid %b",
                          when, bin_ready, rast_cmd_valid, rast_quad_ready, commit_done_valid),
                $sformatf(" req_valid %b%b%b%b rsp_ready %b%b%b%b commit_valid %b%b%b%b", shader_req_valid[3],
                          shader_req_valid[2], shader_req_valid[1], shader_req_valid[0], shader_rsp_ready[3],
                          shader_rsp_ready[2], shader_rsp_ready[1], shader_rsp_ready[0], commit_valid[3],
                          commit_valid[2], commit_valid[1], commit_valid[0])});
    end
  endfunction

  // Check that every partition output seen at the ports is clamped
  function automatic void check_partitions_closed();
    for (int p = 0; p < 4; p++) begin
      if ((shader_req_valid[p] || shader_rsp_ready[p] || commit_valid[p]) !== 1'b0) begin
        tb_error($sformatf("partition %0d open while it must be clamped: req_valid %b rsp_ready %b commit_valid %b", p,
                           shader_req_valid[p], shader_rsp_ready[p], commit_valid[p]));
      end

      // Data clamps follow the run state, which a core reset reaches an edge after the ports close
      if (cycle >= closed_from + 2 &&
          {shader_req_data[p], commit_data[p], commit_byte_en[p], commit_row[p], commit_tile[p],
           scan_out[4*p+4 +: 4]} !== '0) begin
        tb_error($sformatf("partition %0d data not clamped: req_data %h commit_data %h byte_en %h row %h tile %b scan_out %h",
                           p, shader_req_data[p], commit_data[p], commit_byte_en[p], commit_row[p], commit_tile[p],
                           scan_out[4*p+4 +: 4]));
      end
    end
  endfunction

  // Core-domain checks at every edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (check_enable) begin
      if (!rst_n && core_low_edges >= 2) check_core_closed("during core reset", core_low_edges >= 3);
      if (rst_n && core_reset_seen && core_high_edges < 3) check_core_closed("before the ports reopen after core reset", 1'b1);
      if (rst_n && core_reset_seen && core_high_edges == 4 && bin_ready !== 1'b1) begin
        tb_error("bin_ready low in the first cycle after the core reset ended");
      end
      if (cycle >= closed_from && cycle < closed_until) check_partitions_closed();

      // Check that a response waits only on a staging read
      for (int p = 0; p < 4; p++) begin
        if (partitions_running && shader_rsp_valid[p] && !shader_rsp_ready[p]) begin
          response_stall[p] <= response_stall[p] + 1;
          if (response_stall[p] == RESPONSE_SLACK) begin
            tb_error($sformatf("shader%0d_rsp_ready low for %0d cycles", p, RESPONSE_SLACK + 1));
          end
        end else begin
          response_stall[p] <= 0;
        end
      end
      if (bin_valid && !bin_ready && rst_n) bin_stall_cycles <= bin_stall_cycles + 1;
      if (tiles_open == 2 && lists_pending > 1 && !rast_cmd_valid) replay_held_cycles <= replay_held_cycles + 1;
    end

    // Note port events for the directed tests
    if (rast_quad_valid && rast_quad_ready) begin
      accept_edge[{rast_quad_data[20], rast_quad_data[16]}][{rast_quad_data[23:21], rast_quad_data[19:17]}] <= cycle;
      request_seen[{rast_quad_data[20], rast_quad_data[16]}][{rast_quad_data[23:21], rast_quad_data[19:17]}] <= 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      if (shader_req_valid[p] === 1'b1 && !request_seen[p][shader_req_data[p][5:0]]) begin
        request_edge[p][shader_req_data[p][5:0]] <= cycle;
        request_seen[p][shader_req_data[p][5:0]] <= 1'b1;
      end
      if (shader_req_valid[p] === 1'b1 && shader_req_ready[p]) begin
        request_count[p][shader_req_data[p][5:0]] <= request_count[p][shader_req_data[p][5:0]] + 1;
        if (request_logging) request_log[p].push_back(shader_req_data[p][5:0]);
      end
      if (commit_valid[p] === 1'b1 && commit_ready[p] && commit_row[p][1:0] == 2'd3) begin
        last_beat_edge[p][commit_row[p][7:2]] <= cycle;
      end
    end
    if (commit_done_valid === 1'b1) done_valid_edges <= done_valid_edges + 1;
    for (int p = 0; p < 4; p++) begin
      if (commit_valid[p] === 1'b1 && commit_ready[p] && commit_tile[p]) tile_one_beats <= tile_one_beats + 1;
    end

    // Note the edge, counted from the release, of the first bin word after a core reset
    if (rst_n && core_reset_seen && core_first_transfer == 0 && bin_valid && bin_ready) begin
      core_first_transfer <= core_high_edges + 1;
    end
    if (!rst_n) begin
      core_first_transfer <= 0;
      core_low_edges  <= core_low_edges + 1;
      core_high_edges <= 0;
      if (core_low_edges >= 2 && check_enable) core_reset_seen <= 1'b1;
    end else begin
      core_low_edges  <= 0;
      core_high_edges <= core_high_edges + (core_high_edges < 1000 ? 1 : 0);
    end

    // Watch for progress and for the end of the run's time
    if (total_committed != last_commit_total || outstanding == 0) begin
      last_commit_total <= total_committed;
      last_commit_cycle <= cycle;
    end else if (cycle - last_commit_cycle == STALL_LIMIT) begin
      tb_error($sformatf("no quad committed for %0d cycles with %0d quads outstanding (%0d dispatched)", STALL_LIMIT,
                         outstanding, dispatched));
      finish_run();
    end
    if (total_committed >= next_progress) begin
      $display("%0.3f ns [%s] %0d quads committed", $realtime, test_name, next_progress);
      next_progress <= next_progress + 1024;
    end
    if (cycle == watchdog_cycles) begin
      tb_error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (total_errors() >= ERROR_LIMIT) begin
      $display("[tb] stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // Control-domain checks at every edge
  always @(posedge ctl_clk) begin
    if (check_enable) begin
      if ((!ctl_rst_n && ctl_low_edges >= 2) || (ctl_rst_n && ctl_reset_seen && ctl_high_edges < 3)) begin
        if ((axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid) !== 1'b0) begin
          tb_error($sformatf("control port open %s: awready %b wready %b bvalid %b arready %b rvalid %b",
                             ctl_rst_n ? "before it reopens after control reset" : "during control reset",
                             axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
        end
      end
    end
    // Note the edge, counted from the release, of the first access after a control reset
    if (ctl_rst_n && ctl_reset_seen && ctl_first_transfer == 0 &&
        ((axi_arvalid && axi_arready) || (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready))) begin
      ctl_first_transfer <= ctl_high_edges + 1;
    end
    if (!ctl_rst_n) begin
      ctl_first_transfer <= 0;
      ctl_low_edges  <= ctl_low_edges + 1;
      ctl_high_edges <= 0;
      if (ctl_low_edges >= 2 && check_enable) ctl_reset_seen <= 1'b1;
    end else begin
      ctl_low_edges  <= 0;
      ctl_high_edges <= ctl_high_edges + (ctl_high_edges < 1000 ? 1 : 0);
    end
  end

  // Print the outcome and stop
  task automatic finish_run();
    int total;
    total = total_errors();
    $display("[tb] %s: %0d cycles, %0d quads sent, %0d committed, %0d lost to resets, %0d errors", test_name, cycle,
             quads_sent, total_committed, quads_lost, total);
    if (total != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", total);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Hand an access to the master and wait for it
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order,
                           output logic [1:0] response, output logic aborted);
    int number;
    number = u_axi.submit_write(address, data, strobe, order);
    while (u_axi.writes_completed < number) @(posedge ctl_clk);
    {aborted, response} = u_axi.write_result(number);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output logic aborted);
    int number;
    number = u_axi.submit_read(address);
    while (u_axi.reads_completed < number) @(posedge ctl_clk);
    {aborted, response, data} = u_axi.read_result(number);
  endtask

  // Write a register and check the response
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY,
                                input logic [3:0] strobe = 4'hf, input int order = 0);
    logic [1:0] response;
    logic       aborted;
    axi_write(address, data, strobe, order, response, aborted);
    if (aborted) begin
      tb_error($sformatf("write of %h to 0x%03h did not complete", data, address));
    end else if (response !== expected) begin
      tb_error($sformatf("write of %h to 0x%03h with strobe %h: response %b, expected %b", data, address, strobe,
                         response, expected));
    end
  endtask

  // Read a register and check the response, with zero data on an error
  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    logic       aborted;
    axi_read(address, data, response, aborted);
    if (aborted) begin
      tb_error($sformatf("read of 0x%03h did not complete", address));
    end else if (response !== expected) begin
      tb_error($sformatf("read of 0x%03h: response %b, expected %b", address, response, expected));
    end else if (response == SLVERR && data !== '0) begin
      tb_error($sformatf("read of 0x%03h with SLVERR returned %h, not zero", address, data));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      tb_error($sformatf("register 0x%03h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] data;
    longint      start;
    start = cycle;
    forever begin
      read_register(STATUS_ADDRESS, data);
      if ((data & mask) == value) break;
      if (cycle - start > limit) begin
        tb_error($sformatf("STATUS %h after %0d cycles, still waiting for %s", data, limit, what));
        break;
      end
    end
  endtask

  // Check the counters against the model, with no traffic moving
  task automatic check_counters();
    expect_register(ACCEPTED_ADDRESS, quads_accepted);
    expect_register(COMMITTED_ADDRESS, quads_committed);
    expect_register(TILES_ADDRESS, tiles_done);
  endtask

  // Load one draw-state row, all eight words or only the used one
  task automatic write_row(input int row, input logic [7:0] config_bits, input logic all_words);
    logic [31:0] data;
    int          polls;
    if (all_words) begin
      for (int word = 1; word < 8; word++) write_register(WORD0_ADDRESS + 12'(4 * word), $urandom);
    end
    write_register(WORD0_ADDRESS, {24'($urandom), config_bits});
    write_register(COMMIT_ADDRESS, 32'(row));
    polls = 0;
    do begin
      read_register(STATUS_ADDRESS, data);
      polls++;
    end while ((data & DRAW_STATE_BUSY) != 0 && polls < 16);
    if ((data & DRAW_STATE_BUSY) != 0) tb_error($sformatf("DRAW_STATE_BUSY still set after row %0d was written", row));
  endtask

  // Apply both resets, change the scan inputs inside them, and release
  // Leave scan_en and test_mode low, because scan_en shifts every flop of a netlist with stitched chains.
  task automatic power_on_reset();
    rst_n          = 1'b0;
    ctl_rst_n      = 1'b0;
    shd_power_good = 1'b0;
    repeat (3) @(posedge clk);
    for (int step = 0; step < 6; step++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      scan_in = step < 4 ? 20'($urandom) : (step == 4 ? 20'hfffff : 20'h0);
    end
    repeat (8) @(posedge clk);
    check_enable = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    ctl_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #(period_ns / 4.0);
    shd_power_good = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  // Bring the block from reset to RUN with the test's draw-state rows loaded
  task automatic bring_up();
    logic first;
    power_on_reset();
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(STATUS_ADDRESS, POWER_GOOD | SHADER_RESET_NEEDED, STATUS_DEFINED & ~PARTITIONS_IDLE);
    first = 1'b1;
    for (int row = 0; row < 64; row++) begin
      if (row_used[row]) begin
        write_row(row, row_config[row][7:0], first);
        first = 1'b0;
      end
    end
    start_running();
  endtask

  // Set run, checking that each command has acted by its write response
  task automatic start_running();
    write_register(CONTROL_ADDRESS, SHADER_RESET_DONE);
    expect_register(STATUS_ADDRESS, 32'h0, SHADER_RESET_NEEDED);
    closed_until = cycle;
    write_register(CONTROL_ADDRESS, RUN_SET);
    expect_register(STATUS_ADDRESS, RUN_REQUESTED, RUN_REQUESTED);
    wait_status(RUNNING, RUNNING, 400, "RUNNING");
    partitions_running = 1'b1;
    $display("%0.3f ns [%s] running", $realtime, test_name);
  endtask

  // Reset the shader cores and the rasterizer, once the core reset holds the ports
  task automatic flush_models(input logic keep_offered);
    #(period_ns / 4.0);
    closed_from  = cycle;
    closed_until = NEVER;
    shader_flush = 1'b1;
    rast_flush   = 1'b1;
    rast_keep    = keep_offered;
    @(posedge clk);
    #(period_ns / 4.0);
    shader_flush = 1'b0;
    rast_flush   = 1'b0;
  endtask

  // Assert the core reset mid-cycle, hold it, and release it mid-cycle
  task automatic core_reset(input int hold_cycles, input logic keep_offered);
    #(period_ns / 4.0);
    rst_n              = 1'b0;
    partitions_running = 1'b0;
    repeat (3) @(posedge clk);
    flush_models(keep_offered);
    repeat (hold_cycles - 4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // Build one command word for the rasterizer model
  function automatic logic [63:0] command(input int start, input int count, input int step, input logic morton,
                                          input logic [15:0] pattern, input logic random_coverage, input int draw,
                                          input logic reserved = 1'b0, input int gap = 0);
    return {8'($urandom), 6'(gap), reserved, 6'(draw), random_coverage, pattern, morton, 8'(step), 9'(count),
            8'(start)};
  endfunction

  // Build a command for quads at one partition and local position
  function automatic logic [63:0] quad_command(input int partition, input logic [5:0] position, input int draw,
                                               input int gap = 0, input int count = 1,
                                               input logic random_coverage = 1'b1, input logic [15:0] pattern = 16'hffff);
    logic [3:0] qx;
    logic [3:0] qy;
    qx = {position[2:0], 1'(partition)};
    qy = {position[5:3], 1'(partition >> 1)};
    return command(int'({qy, qx}), count, 0, 1'b0, pattern, random_coverage, draw, 1'b0, gap);
  endfunction

  // Build a command for quads at consecutive positions along one row of a partition
  function automatic logic [63:0] row_command(input int partition, input logic [5:0] first, input int count, input int draw);
    logic [3:0] qx;
    logic [3:0] qy;
    qx = {first[2:0], 1'(partition)};
    qy = {first[5:3], 1'(partition >> 1)};
    return command(int'({qy, qx}), count, 2, 1'b0, 16'hffff, 1'b1, draw);
  endfunction

  // Add one quad at each position from first to last of a partition, a command per row
  function automatic void add_positions(ref logic [63:0] list [$], input int partition, input int first, input int last);
    int start;
    int stop;
    for (int row = first / 8; row <= last / 8; row++) begin
      start = first > 8 * row ? first : 8 * row;
      stop  = last < 8 * row + 7 ? last : 8 * row + 7;
      list.push_back(row_command(partition, 6'(start), stop - start + 1, 1 + row % 4));
    end
  endfunction

  // Reach one shader model by its partition number
  task automatic shader_hold(input int p, input logic [5:0] position);
    case (p)
      0: g_shader[0].u_shader.hold(position);
      1: g_shader[1].u_shader.hold(position);
      2: g_shader[2].u_shader.hold(position);
      default: g_shader[3].u_shader.hold(position);
    endcase
  endtask

  task automatic shader_release(input int p, input logic [5:0] position);
    case (p)
      0: g_shader[0].u_shader.release_position(position);
      1: g_shader[1].u_shader.release_position(position);
      2: g_shader[2].u_shader.release_position(position);
      default: g_shader[3].u_shader.release_position(position);
    endcase
  endtask

  task automatic shader_hold_all(input logic hold);
    if (hold) begin
      g_shader[0].u_shader.hold_all();
      g_shader[1].u_shader.hold_all();
      g_shader[2].u_shader.hold_all();
      g_shader[3].u_shader.hold_all();
    end else begin
      g_shader[0].u_shader.release_all();
      g_shader[1].u_shader.release_all();
      g_shader[2].u_shader.release_all();
      g_shader[3].u_shader.release_all();
    end
  endtask

  task automatic shader_inject(input int p, input logic [5:0] position, input logic [1:0] pixel, input logic between_beats);
    case (p)
      0: begin
        if (between_beats) g_shader[0].u_shader.inject_within(position, pixel);
        else g_shader[0].u_shader.inject(position, pixel);
      end
      1: begin
        if (between_beats) g_shader[1].u_shader.inject_within(position, pixel);
        else g_shader[1].u_shader.inject(position, pixel);
      end
      2: begin
        if (between_beats) g_shader[2].u_shader.inject_within(position, pixel);
        else g_shader[2].u_shader.inject(position, pixel);
      end
      default: begin
        if (between_beats) g_shader[3].u_shader.inject_within(position, pixel);
        else g_shader[3].u_shader.inject(position, pixel);
      end
    endcase
  endtask

  // Wait, at mid-cycle, for the next edge to take a quad at this partition and position
  task automatic wait_quad_taken(input int partition, input logic [5:0] position, input int limit = 4000);
    for (int wait_cycles = 0; wait_cycles < limit; wait_cycles++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (rast_quad_valid && rast_quad_ready && rast_quad_data[16] == partition[0] && rast_quad_data[20] == partition[1] &&
          {rast_quad_data[23:21], rast_quad_data[19:17]} == position) return;
    end
    tb_error($sformatf("quad at partition %0d position %0d never taken", partition, position));
  endtask

  // Wait, at mid-cycle, until a commit port offers the last beat of a position
  task automatic wait_last_beat_offered(input int partition, input logic [5:0] position, input int limit = 4000);
    for (int wait_cycles = 0; wait_cycles < limit; wait_cycles++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (commit_valid[partition] && commit_row[partition] == {position, 2'd3}) return;
    end
    tb_error($sformatf("commit%0d never offered the last beat of position %0d", partition, position));
  endtask

  // Pulse the models' partition reset while the clamps hold the partitions in reset
  task automatic note_partitions_reset();
    #(period_ns / 4.0);
    partitions_reset = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    partitions_reset = 1'b0;
  endtask

  function automatic void clear_request_counts();
    for (int p = 0; p < 4; p++) begin
      for (int x = 0; x < 64; x++) request_count[p][x] = 0;
      request_log[p].delete();
    end
  endfunction

  task automatic push_list(input logic [63:0] words [$]);
    foreach (words[i]) u_bin_driver.push_word(words[i], i == words.size() - 1);
  endtask

  // Queue words as lists of at most one bank each
  task automatic push_lists(input logic [63:0] words [$]);
    foreach (words[i]) u_bin_driver.push_word(words[i], i == words.size() - 1 || i % 256 == 255);
  endtask

  // Queue a tile that covers all 256 quads once, in Morton order
  task automatic push_full_tile(input int first_draw, input int draws, input logic random_coverage, input int words = 4);
    logic [63:0] list [$];
    for (int k = 0; k < words; k++) begin
      list.push_back(command(k * 256 / words, 256 / words, 1, 1'b1, 16'hffff, random_coverage,
                             first_draw + k % draws));
    end
    push_list(list);
  endtask

  // Queue a tile of random primitives
  task automatic push_random_tile(input int max_words, input int max_count, input int first_draw, input int draws);
    logic [63:0] list [$];
    int          steps [6] = '{1, 3, 5, 17, 64, 0};
    int          words;
    int          step;
    int          count;
    words = $urandom_range(max_words, 1);
    for (int k = 0; k < words; k++) begin
      step  = steps[$urandom_range(5)];
      count = $urandom_range(max_count, 1);

      // Keep chains at one position short, since each of their quads waits a round trip
      if ((step == 0 || step == 64) && count > 6) count = 6;
      list.push_back(command($urandom_range(255), count, step, 1'($urandom), 16'($urandom), 1'($urandom),
                             first_draw + $urandom_range(draws - 1)));
    end
    push_list(list);
  endtask

  task automatic wait_committed(input int count);
    while (total_committed < count) @(posedge clk);
  endtask

  // Wait until every list is replayed and every quad has committed
  task automatic wait_quiet(input int limit);
    longint start;
    start = cycle;
    repeat (4) @(posedge clk);
    while (!(words_waiting == 0 && !bin_valid && lists_pending == 0 && quads_waiting == 0 && !rast_quad_valid &&
             outstanding == 0 && tiles_done == tiles_ended &&
             in_flight[0] == 0 && in_flight[1] == 0 && in_flight[2] == 0 && in_flight[3] == 0)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        tb_error({$sformatf("traffic not drained after %0d cycles: %0d words, %0d lists, %0d quads upstream,", limit,
                            words_waiting, lists_pending, quads_waiting),
                  $sformatf(" %0d outstanding, tiles %0d of %0d done", outstanding, tiles_done, tiles_ended)});
        break;
      end
    end
    repeat (12) @(posedge clk);
  endtask

  // Check that the block is running and idle, with the expected error bits
  task automatic check_idle();
    expect_register(STATUS_ADDRESS, RUNNING | POWER_GOOD | RUN_REQUESTED | PARTITIONS_IDLE, STATUS_DEFINED);
    expect_register(ERROR_ADDRESS, expected_errors);
    check_counters();
  endtask

  task automatic use_rows(input int first, input int count, input logic random_config);
    logic [7:0] config_bits;
    for (int row = first; row < first + count; row++) begin
      config_bits = random_config ? 8'($urandom) : 8'hff;
      if (random_config && config_bits[7:4] == 4'h0) config_bits[7:4] = 4'h5;
      row_config[row] = {56'd0, config_bits};
      row_used[row]   = 1'b1;
    end
  endtask

  // Sustained full-rate workload, also the power workload
  task automatic run_workload();
    localparam int WARM_QUADS  = 512;
    localparam int WINDOW_QUADS = 16 * 256;
    int     start_count;
    longint start_cycle;
    realtime start_time;
    real    rate;
    round_trip = 200;
    use_rows(1, 4, 1'b0);
    bring_up();
    for (int tile = 0; tile < 20; tile++) push_full_tile(1, 4, 1'b0);
    wait_committed(WARM_QUADS);
    start_cycle = cycle;
    start_time  = $realtime;
    start_count = total_committed;
    wait_committed(WARM_QUADS + WINDOW_QUADS);
    rate = 1000.0 * real'(total_committed - start_count) / real'(cycle - start_cycle);
    $display("FIGURE workload_start_ns %0.3f", start_time);
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    $display("FIGURE quads_per_kcycle %0.1f", rate);
    wait_quiet(4000);
    check_idle();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Rate that the ordering rule allows at a 512-cycle round trip
  task automatic run_long_round_trip();
    localparam int WARM_QUADS   = 512;
    localparam int WINDOW_QUADS = 5 * 256;
    localparam real RATE_FLOOR  = 430.0;
    int     start_count;
    longint start_cycle;
    real    rate;
    round_trip = 512;
    use_rows(1, 4, 1'b0);
    bring_up();
    for (int tile = 0; tile < 8; tile++) push_full_tile(1, 4, 1'b0);
    wait_committed(WARM_QUADS);
    start_cycle = cycle;
    start_count = total_committed;
    wait_committed(WARM_QUADS + WINDOW_QUADS);
    rate = 1000.0 * real'(total_committed - start_count) / real'(cycle - start_cycle);
    $display("FIGURE long_round_trip_quads_per_kcycle %0.1f", rate);
    if (rate < RATE_FLOOR) tb_error($sformatf("%0.1f quads per 1000 cycles at a 512-cycle round trip, below %0.0f", rate,
                                              RATE_FLOOR));
    wait_quiet(4000);
    check_idle();
  endtask

  // Chains at one position, with the gap swept so that commits meet inserts at every offset
  task automatic run_same_position();
    logic [63:0] list [$];
    logic [5:0]  where [4];
    use_rows(1, 4, 1'b1);
    bring_up();

    // Run a chain of three on every partition, the second quad swept from before to after the first's commit
    for (int gap = 0; gap < 48; gap++) begin
      round_trip           = 1 + gap % 4;
      commit_ready_percent = gap % 3 == 2 ? 80 : 100;
      for (int p = 0; p < 4; p++) where[p] = 6'($urandom);
      list.delete();
      for (int p = 0; p < 4; p++) list.push_back(quad_command(p, where[p], $urandom_range(4, 1)));
      for (int p = 0; p < 4; p++) list.push_back(quad_command(p, where[p], $urandom_range(4, 1), p == 0 ? gap : 0));
      for (int p = 0; p < 4; p++) list.push_back(quad_command(p, where[p], $urandom_range(4, 1), p == 0 ? gap % 4 : 0));
      push_list(list);
      wait_quiet(3000);
    end

    // Run longer chains with even gaps, beside single quads
    for (int gap = 0; gap < 24; gap++) begin
      round_trip           = 1 + gap % 4;
      commit_ready_percent = gap >= 12 ? 85 : 100;
      list.delete();
      list.push_back(command($urandom_range(255), 4, 0, 1'b0, 16'hffff, 1'b1, $urandom_range(4, 1), 1'b0, gap));
      list.push_back(command($urandom_range(255), 6, 128, 1'b0, 16'hffff, 1'b1, $urandom_range(4, 1), 1'b0, gap / 2));
      push_list(list);
      wait_quiet(3000);
    end
    commit_ready_percent = 100;
    $display("%0.3f ns [same_position] %0d chained quads committed", $realtime, quads_committed);

    run_commit_race();
    run_back_to_back();
    run_full_window();
    run_select_order(WINDOW_DEPTH - 1, 0);
    run_select_order(WINDOW_DEPTH - 1, 1);
    run_select_order(WINDOW_DEPTH / 2, 0);
    run_entry_reuse();
    check_idle();
  endtask

  // Accept A's last beat k cycles from the edge at which B, at A's position, reaches the partition
  task automatic run_commit_race();
    // Edges from a quad's handshake at the rasterizer port to its handshake at the partition
    localparam int RELAY_CYCLES = 4;
    logic [63:0] list [$];
    logic [5:0]  where;
    longint      taken;
    round_trip = 4;
    for (int p = 0; p < 4; p++) begin
      for (int k = -3; k <= 3; k++) begin
        where = 6'($urandom);
        #(period_ns / 4.0);
        u_tile_buffer.set_mode(p, READY_HOLD_LAST);
        list.delete();
        list.push_back(quad_command(p, where, 1));
        push_list(list);
        wait_last_beat_offered(p, where);

        // Send B and C, then release A's last beat at the chosen edge
        list.delete();
        list.push_back(quad_command(p, where, 2));
        list.push_back(quad_command(p, where, 3, 1));
        push_list(list);
        wait_quad_taken(p, where);
        taken = cycle;
        repeat (RELAY_CYCLES + k) @(posedge clk);
        #(period_ns / 4.0);
        u_tile_buffer.set_mode(p, READY_HIGH);
        @(posedge clk);
        #(period_ns / 4.0);
        u_tile_buffer.set_mode(p, READY_RANDOM);
        if (last_beat_edge[p][where] != taken + RELAY_CYCLES + k) begin
          tb_error($sformatf("commit%0d: last beat of position %0d at edge %0d, planned %0d", p, where,
                             last_beat_edge[p][where], taken + RELAY_CYCLES + k));
        end
        wait_quiet(3000);
      end
    end
    $display("%0.3f ns [same_position] commit and insert race swept on every partition", $realtime);
  endtask

  // Three quads at one free position on consecutive cycles, with the shader holding the first
  task automatic run_back_to_back();
    logic [63:0] list [$];
    logic [5:0]  where [4];
    round_trip = 6;
    clear_request_counts();
    list.delete();
    for (int p = 0; p < 4; p++) begin
      where[p] = 6'($urandom);
      shader_hold(p, where[p]);
      list.push_back(quad_command(p, where[p], 1, 0, 3));
    end
    push_list(list);
    repeat (200) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (request_count[p][where[p]] != 1) begin
        tb_error($sformatf("shader%0d: %0d requests for position %0d while its first quad is held", p,
                           request_count[p][where[p]], where[p]));
      end
      shader_release(p, where[p]);
    end
    wait_quiet(3000);
    for (int p = 0; p < 4; p++) begin
      if (request_count[p][where[p]] != 3) begin
        tb_error($sformatf("shader%0d: %0d requests for position %0d, 3 quads sent", p, request_count[p][where[p]],
                           where[p]));
      end
    end
  endtask

  // Fill every window: A and its chain B to E at position 0, held heads and their successors elsewhere,
  // and F at a free position waiting outside
  task automatic run_full_window();
    localparam int HEADS = (WINDOW_DEPTH - 4) / 2;
    localparam int QUADS = 2 * HEADS + 5;
    logic [63:0] list [$];
    longint      start;
    int          accepted_before;
    round_trip = 10;
    accepted_before = quads_accepted;
    shader_hold_all(1'b1);
    clear_request_counts();

    // Send each partition's quads in one tile, row by row, since held quads keep their tile open
    list.delete();
    for (int p = 0; p < 4; p++) begin
      list.push_back(quad_command(p, 6'd0, 1));
      add_positions(list, p, 1, HEADS);
      list.push_back(quad_command(p, 6'd0, 4, 0, 4));
      add_positions(list, p, 1, HEADS - 1);
      list.push_back(quad_command(p, 6'd63, 3));
    end
    push_list(list);
    start = cycle;
    while (quads_accepted < accepted_before + 4 * QUADS && cycle - start < 8000) @(posedge clk);
    repeat (200) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (request_count[p][0] != 1 || request_count[p][1] != 1 || request_count[p][HEADS] != 1 ||
          request_count[p][63] != 0) begin
        tb_error($sformatf("shader%0d with the window full: requests at positions 0, 1, %0d, 63: %0d %0d %0d %0d", p, HEADS,
                           request_count[p][0], request_count[p][1], request_count[p][HEADS], request_count[p][63]));
      end
    end

    // Commit a younger head, which leaves the window full because A is its oldest entry
    for (int p = 0; p < 4; p++) shader_release(p, 6'd1);
    repeat (300) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (request_count[p][1] != 2 || request_count[p][63] != 0) begin
        tb_error($sformatf("shader%0d after a younger commit: %0d requests at position 1 and %0d for the quad outside", p,
                           request_count[p][1], request_count[p][63]));
      end
    end

    // Commit A and expect B to E, and F now that the window has reopened
    #(period_ns / 4.0);
    request_logging = 1'b1;
    for (int p = 0; p < 4; p++) shader_release(p, 6'd0);
    start = cycle;
    while (!(request_count[0][0] == 5 && request_count[1][0] == 5 && request_count[2][0] == 5 && request_count[3][0] == 5) &&
           cycle - start < 4000) @(posedge clk);
    repeat (50) @(posedge clk);
    request_logging = 1'b0;
    for (int p = 0; p < 4; p++) begin
      int chain;
      int outside;
      chain   = 0;
      outside = 0;
      foreach (request_log[p][i]) begin
        if (request_log[p][i] == 6'd0) chain++;
        else if (request_log[p][i] == 6'd63) outside++;
        else tb_error($sformatf("shader%0d: request at position %0d while only the chain at 0 could run", p, request_log[p][i]));
      end
      if (chain != 4 || outside != 1) begin
        tb_error($sformatf("shader%0d after A committed: %0d chain requests and %0d for the quad outside, expected 4 and 1",
                           p, chain, outside));
      end
    end
    shader_hold_all(1'b0);
    wait_quiet(8000);
    $display("%0.3f ns [same_position] full windows reopened by their oldest entries", $realtime);
  endtask

  // Fill every window from a chosen head with the shader refusing requests, every other quad ready, then open it
  // Requests must leave oldest first, so that no ready entry on either side of the wrap passes an older one.
  // Shift moves the ready quads from the head's even offsets to its odd ones.
  task automatic run_select_order(input int head, input int shift);
    logic [63:0] list [$];
    int          fill;
    round_trip = 30;

    // Bring each window's head to the chosen entry
    list.delete();
    for (int p = 0; p < 4; p++) begin
      fill = (head - u_model.inserted_count(p) % WINDOW_DEPTH + WINDOW_DEPTH) % WINDOW_DEPTH;
      for (int k = 0; k < fill; k++) list.push_back(quad_command(p, 6'(k), 1 + k % 4));
    end
    if (list.size() > 0) begin
      push_lists(list);
      wait_quiet(3000);
    end

    // Send a full window to each partition, two quads a position, with no request taken
    #(period_ns / 4.0);
    req_ready_percent = 0;
    list.delete();
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      for (int p = 0; p < 4; p++) list.push_back(quad_command(p, 6'((k + shift) / 2), 1 + k % 4));
    end
    push_lists(list);
    repeat (2 * 4 * WINDOW_DEPTH + 200) @(posedge clk);
    #(period_ns / 4.0);
    req_ready_percent = 100;
    wait_quiet(8000);
  endtask

  // Reuse every window entry: a pair X, Y at one position takes the entry that Z's position last used,
  // then Z arrives while X still holds it
  // Z comes WINDOW_DEPTH + 2 quads after that position's last quad, a Y, which needs a depth of 2 modulo 3.
  task automatic run_entry_reuse();
    localparam int REUSE  = WINDOW_DEPTH + 2;
    localparam int LENGTH = 3 * WINDOW_DEPTH + REUSE;
    logic [63:0] list [$];
    logic [5:0]  plan [4][LENGTH];
    int          free [$];
    longint      start;
    round_trip = 24;
    jitter     = 16;
    for (int p = 0; p < 4; p++) begin
      free.delete();
      for (int x = 0; x < 64; x++) free.push_back(x);
      free.shuffle();
      for (int i = 0; i < LENGTH; i++) begin
        case (i % 3)
          0: plan[p][i] = 6'(free.pop_front());
          1: plan[p][i] = plan[p][i-1];
          default: begin
            if (i >= REUSE) begin
              plan[p][i] = plan[p][i-REUSE];
            end else begin
              plan[p][i] = 6'(free.pop_front());
            end
            free.push_back(int'(plan[p][i]));
          end
        endcase
      end
    end
    list.delete();
    for (int i = 0; i < LENGTH; i++) begin
      for (int p = 0; p < 4; p++) list.push_back(quad_command(p, plan[p][i], 1 + (i + p) % 4));
    end
    push_lists(list);
    start = cycle;
    wait_quiet(40000);
    jitter = 0;
    $display("%0.3f ns [same_position] %0d quads reused every window entry in %0d cycles", $realtime, 4 * LENGTH,
             cycle - start);
  endtask

  // Uncontended latency from the rasterizer port to the dispatch port
  task automatic run_latency();
    localparam int LATENCY_LIMIT = 10;
    logic [63:0] list [$];
    round_trip = 20;
    use_rows(1, 1, 1'b0);
    bring_up();
    #(period_ns / 4.0);
    clear_latency = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    clear_latency = 1'b0;
    for (int k = 0; k < 16; k++) list.push_back(command(k * 17, 1, 0, 1'b0, 16'hffff, 1'b0, 1, 1'b0, 40));
    push_list(list);
    wait_quiet(3000);
    $display("FIGURE dispatch_latency_cycles %0d", latency_max);
    if (latency_count != 16) tb_error($sformatf("%0d of 16 quads measured", latency_count));
    if (latency_max > LATENCY_LIMIT || latency_max < 1) begin
      tb_error($sformatf("dispatch latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    end
    check_idle();
    run_descriptor_port(latency_max);
    check_idle();
  endtask

  // Quads at positions 0 and 1 of one partition, one to three cycles apart, with the shader always ready
  // On consecutive cycles the second quad's insert meets the first's dispatch read, so it waits a cycle.
  task automatic run_descriptor_port(input int uncontended);
    logic [63:0] list [$];
    int          first;
    int          second;
    for (int p = 0; p < 4; p++) begin
      for (int spacing = 1; spacing <= 3; spacing++) begin
        list.delete();
        list.push_back(quad_command(p, 6'd0, 1));
        list.push_back(quad_command(p, 6'd1, 1, spacing - 1));
        push_list(list);
        wait_quiet(3000);
        first  = int'(request_edge[p][0] - accept_edge[p][0]);
        second = int'(request_edge[p][1] - accept_edge[p][1]);
        if (accept_edge[p][1] - accept_edge[p][0] != spacing) begin
          tb_error($sformatf("partition %0d: quads taken %0d cycles apart, %0d planned", p,
                             accept_edge[p][1] - accept_edge[p][0], spacing));
        end
        if (first != uncontended || (spacing == 1 && second < uncontended + 1)) begin
          tb_error($sformatf("partition %0d, %0d cycles apart: latencies %0d and %0d, uncontended %0d", p, spacing, first,
                             second, uncontended));
        end
        if (p == 0) $display("%0.3f ns [latency] quads %0d cycles apart: latencies %0d and %0d", $realtime, spacing, first,
                             second);
      end
    end
  endtask

  // Register map, error responses and error bits
  task automatic run_registers();
    logic [11:0] read_only [5]       = '{ID_ADDRESS, STATUS_ADDRESS, ACCEPTED_ADDRESS, COMMITTED_ADDRESS, TILES_ADDRESS};
    logic [11:0] unmapped [10]       = '{12'h006, 12'h01c, 12'h021, 12'h044, 12'h080, 12'h100, 12'h200, 12'h400,
                                         12'h800, 12'hffc};
    logic [3:0]  strobes [3]         = '{4'h7, 4'h0, 4'h8};
    logic [43:0] reserved_writes [5] = '{{CONTROL_ADDRESS, RUN_SET | RUN_CLEAR}, {CONTROL_ADDRESS, 32'h8},
                                         {CONTROL_ADDRESS, 32'h8000_0000}, {ERROR_ADDRESS, 32'h10},
                                         {COMMIT_ADDRESS, 32'h42}};
    logic [31:0] words [8];
    logic [31:0] data;
    logic [31:0] written;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic        aborted;
    logic        read_aborted;
    logic [63:0] list [$];
    round_trip = 20;
    use_rows(1, 2, 1'b1);
    bring_up();

    // Read the map after start-up
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(CONTROL_ADDRESS, 32'h0);
    check_idle();

    // Write and read back the staging words, in every channel order
    for (int word = 0; word < 8; word++) begin
      words[word] = $urandom;
      write_register(WORD0_ADDRESS + 12'(4 * word), words[word], OKAY, 4'hf, word % 4);
    end
    for (int word = 0; word < 8; word++) expect_register(WORD0_ADDRESS + 12'(4 * word), words[word]);

    // Serve a write before a read that arrives with it
    axi_delay_percent = 0;
    written = ~words[3];
    fork
      axi_write(WORD0_ADDRESS + 12'd12, written, 4'hf, 3, response, aborted);
      axi_read(WORD0_ADDRESS + 12'd12, data, read_response, read_aborted);
    join
    if (aborted || read_aborted || response !== OKAY || read_response !== OKAY || data !== written) begin
      tb_error($sformatf("write and read together at 0x02c: read %h (%b), expected the written %h", data, read_response,
                         written));
    end
    words[3] = written;
    axi_delay_percent = 30;

    // Give SLVERR with no effect for every refused access
    foreach (read_only[k]) write_register(read_only[k], 32'h0, SLVERR);
    foreach (unmapped[k]) begin
      write_register(unmapped[k], 32'h5a5a_5a5a, SLVERR);
      read_register(unmapped[k], data, SLVERR);
    end
    foreach (strobes[k]) write_register(WORD0_ADDRESS + 12'd4, ~words[1], SLVERR, strobes[k]);
    foreach (reserved_writes[k]) write_register(reserved_writes[k][43:32], reserved_writes[k][31:0], SLVERR);
    expect_register(WORD0_ADDRESS + 12'd4, words[1]);
    expect_register(STATUS_ADDRESS, RUNNING | POWER_GOOD | RUN_REQUESTED | PARTITIONS_IDLE, STATUS_DEFINED);

    // Send quads on row 2, which the refused commit must have left alone
    list.delete();
    for (int k = 0; k < 8; k++) list.push_back(command($urandom_range(255), 8, 1, 1'b0, 16'hffff, 1'b1, 2));
    push_list(list);
    wait_quiet(3000);

    // Set QUAD_RESERVED with reserved bits, then clear it
    list.delete();
    for (int k = 0; k < 6; k++) list.push_back(command($urandom_range(255), 4, 1, 1'b0, 16'hffff, 1'b1, 1, 1'b1));
    push_list(list);
    wait_quiet(3000);
    if (reserved_quads != 24) tb_error($sformatf("%0d quads with reserved bits accepted, 24 sent", reserved_quads));
    expected_errors = QUAD_RESERVED;
    expect_register(ERROR_ADDRESS, expected_errors);
    write_register(ERROR_ADDRESS, QUAD_RESERVED);
    expected_errors = '0;
    expect_register(ERROR_ADDRESS, expected_errors);

    // Set RESPONSE with a beat for an empty position and a beat out of order
    g_shader[0].u_shader.inject(6'd9, 2'd0);
    round_trip = 300;
    list.delete();
    list.push_back(command(1, 1, 0, 1'b0, 16'hffff, 1'b0, 1));
    push_list(list);
    while (in_flight[1] == 0) @(posedge clk);
    g_shader[1].u_shader.inject(6'd0, 2'd2);
    round_trip = 20;
    wait_quiet(3000);
    if (bogus_beats != 2 || injected[0] + injected[1] != 2) begin
      tb_error($sformatf("%0d unexpected beats seen at the ports, %0d injected", bogus_beats, injected[0] + injected[1]));
    end
    expected_errors = RESPONSE;
    expect_register(ERROR_ADDRESS, expected_errors);
    write_register(ERROR_ADDRESS, RESPONSE | POWER_LOST);
    expected_errors = '0;
    check_idle();

    run_stray_beats();
    run_response_pairs();
    run_staged_rows();
    check_idle();
  endtask

  // Send a beat 0 for every position of every partition with no quad there, then a quad to each partition
  task automatic run_stray_beats();
    logic [63:0] list [$];
    int          bogus_before;
    int          injected_before;
    longint      start;
    bogus_before    = bogus_beats;
    injected_before = injected[0] + injected[1] + injected[2] + injected[3];
    for (int p = 0; p < 4; p++) begin
      for (int x = 0; x < 64; x++) shader_inject(p, 6'(x), 2'd0, 1'b0);
    end
    start = cycle;
    while (injected[0] + injected[1] + injected[2] + injected[3] - injected_before < 256 && cycle - start < 2000) begin
      @(posedge clk);
    end
    list.delete();
    for (int p = 0; p < 4; p++) list.push_back(quad_command(p, 6'($urandom), 1));
    push_list(list);
    wait_quiet(3000);
    if (bogus_beats - bogus_before != 256) tb_error($sformatf("%0d of 256 stray beats discarded", bogus_beats - bogus_before));
    expected_errors = RESPONSE;
    expect_register(ERROR_ADDRESS, expected_errors);
    write_register(ERROR_ADDRESS, RESPONSE);
    expected_errors = '0;
  endtask

  // Send a beat 0 of a waiting quad between the two beats of each row of another quad, on every partition
  task automatic run_response_pairs();
    logic [63:0] list [$];
    int          bogus_before;
    int          injected_before;
    int          committed_before;
    round_trip      = 20;
    bogus_before    = bogus_beats;
    injected_before = injected[0] + injected[1] + injected[2] + injected[3];
    for (int p = 0; p < 4; p++) begin
      committed_before = total_committed;
      shader_hold(p, 6'd20);
      shader_inject(p, 6'd20, 2'd0, 1'b1);
      shader_inject(p, 6'd20, 2'd0, 1'b1);
      list.delete();
      list.push_back(quad_command(p, 6'd20, 1));
      list.push_back(quad_command(p, 6'd21, 2));
      push_list(list);
      wait_committed(committed_before + 1);
      repeat (20) @(posedge clk);
      shader_release(p, 6'd20);
      wait_quiet(3000);
    end
    if (bogus_beats - bogus_before != 8 || injected[0] + injected[1] + injected[2] + injected[3] - injected_before != 8) begin
      tb_error($sformatf("%0d beats seen as discarded and %0d injected between the beats of a row, 8 sent",
                         bogus_beats - bogus_before, injected[0] + injected[1] + injected[2] + injected[3] - injected_before));
    end
    expected_errors = RESPONSE;
    expect_register(ERROR_ADDRESS, expected_errors);
    write_register(ERROR_ADDRESS, RESPONSE);
    expected_errors = '0;
    expect_register(ERROR_ADDRESS, expected_errors);
  endtask

  // Return two quads on every partition with commit_ready low, then let each row commit
  task automatic run_staged_rows();
    logic [63:0] list [$];
    int          committed_before;
    longint      start;
    round_trip       = 12;
    committed_before = total_committed;
    clear_request_counts();
    #(period_ns / 4.0);
    for (int p = 0; p < 4; p++) u_tile_buffer.set_mode(p, READY_LOW);
    list.delete();
    for (int p = 0; p < 4; p++) begin
      list.push_back(quad_command(p, 6'd30, 1));
      list.push_back(quad_command(p, 6'd45, 2));
    end
    push_list(list);
    start = cycle;
    while (!(request_count[0][45] == 1 && request_count[3][45] == 1 && in_flight[0] == 0 && in_flight[1] == 0 &&
             in_flight[2] == 0 && in_flight[3] == 0) && cycle - start < 3000) @(posedge clk);
    repeat (30) @(posedge clk);
    if (total_committed != committed_before || in_flight[0] + in_flight[1] + in_flight[2] + in_flight[3] != 0) begin
      tb_error($sformatf("%0d quads committed and %0d still in the shaders before commit_ready rose",
                         total_committed - committed_before, in_flight[0] + in_flight[1] + in_flight[2] + in_flight[3]));
    end
    #(period_ns / 4.0);
    for (int p = 0; p < 4; p++) u_tile_buffer.set_mode(p, READY_RANDOM);
    wait_quiet(3000);
  endtask

  // Lists over 256 words, and both banks full
  task automatic run_bin_overflow();
    int lengths [4] = '{300, 257, 256, 1};
    logic [63:0] list [$];
    round_trip = 10;
    use_rows(1, 2, 1'b1);
    bring_up();
    foreach (lengths[n]) begin
      list.delete();
      for (int k = 0; k < lengths[n]; k++) list.push_back(command(k % 256, 1, 0, 1'b0, 16'hffff, 1'b1, 1 + k % 2));
      push_list(list);
    end
    wait_quiet(8000);
    if (overflows != 2 || words_discarded != 45) begin
      tb_error($sformatf("%0d overflowing lists and %0d discarded words, expected 2 and 45", overflows, words_discarded));
    end
    expected_errors = BIN_OVERFLOW;
    expect_register(ERROR_ADDRESS, expected_errors);
    write_register(ERROR_ADDRESS, BIN_OVERFLOW);
    expected_errors = '0;
    expect_register(ERROR_ADDRESS, expected_errors);

    // Fill both banks with the replay held back
    cmd_ready_percent = 0;
    bin_stall_cycles  = 0;
    for (int n = 0; n < 3; n++) begin
      list.delete();
      for (int k = 0; k < 3; k++) list.push_back(command($urandom_range(255), 5, 1, 1'b0, 16'hffff, 1'b1, 1));
      push_list(list);
    end
    repeat (300) @(posedge clk);
    if (bin_stall_cycles < 100) tb_error($sformatf("bin_ready low for only %0d cycles with both banks full", bin_stall_cycles));
    cmd_ready_percent = 100;
    wait_quiet(4000);
    check_idle();
  endtask

  // Random ready on every output and random gaps on every input
  task automatic run_backpressure();
    logic [31:0] data;
    logic [31:0] previous;
    logic        done;
    round_trip           = 30;
    jitter               = 60;
    bin_gap_percent      = 30;
    quad_gap_percent     = 30;
    cmd_ready_percent    = 60;
    req_ready_percent    = 60;
    rsp_gap_percent      = 30;
    commit_ready_percent = 60;
    done_ready_percent   = 40;
    axi_delay_percent    = 40;
    use_rows(0, 8, 1'b1);
    use_rows(63, 1, 1'b1);
    bring_up();
    for (int tile = 0; tile < 16; tile++) begin
      if (tile % 3 == 2) push_random_tile(3, 8, 63, 1);
      else push_random_tile(6, 64, 0, 8);
    end

    // Read the counters while traffic moves
    done     = 1'b0;
    previous = '0;
    fork
      begin
        wait_quiet(20000);
        done = 1'b1;
      end
      while (!done) begin
        read_register(COMMITTED_ADDRESS, data);
        if (data < previous || data > quads_committed) begin
          tb_error($sformatf("QUADS_COMMITTED read %0d after %0d, with %0d committed", data, previous, quads_committed));
        end
        previous = data;
      end
    join
    check_idle();

    // Let returned quads pile up behind slow tile-buffer banks while every position keeps returning
    round_trip           = 40;
    jitter               = 120;
    bin_gap_percent      = 0;
    quad_gap_percent     = 0;
    cmd_ready_percent    = 100;
    req_ready_percent    = 100;
    rsp_gap_percent      = 0;
    commit_ready_percent = 30;
    done_ready_percent   = 100;
    for (int tile = 0; tile < 6; tile++) push_full_tile(0, 8, 1'b1);
    wait_quiet(30000);
    commit_ready_percent = 100;
    jitter               = 0;
    $display("%0.3f ns [backpressure] commit order checked at %0d quads", $realtime, u_model.order_checks);
    check_idle();
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    logic        aborted;
    logic        okay_seen;
    logic        found;
    logic [5:0]  lost_position;
    int          injected_before;
    int          committed_at_restart;
    round_trip = 80;
    jitter     = 40;
    use_rows(1, 4, 1'b1);
    bring_up();
    for (int tile = 0; tile < 8; tile++) push_full_tile(1, 4, 1'b1);
    wait_committed(600);

    // Wait for transfers under way on the quad and commit ports, then assert mid-cycle
    found = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 3000 && !found; wait_cycles++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      found = rast_quad_valid && rast_quad_ready && !rast_quad_data[30] &&
              ((commit_valid[0] && commit_ready[0]) || (commit_valid[1] && commit_ready[1]) ||
               (commit_valid[2] && commit_ready[2]) || (commit_valid[3] && commit_ready[3]));
    end
    if (!found) tb_error("no cycle with quad and commit transfers under way");
    $display("%0.3f ns [core_reset] reset with %0d quads outstanding, valid and ready at the ports:", $realtime,
             outstanding);
    $display("  bin %b%b cmd %b%b quad %b%b req %b%b%b%b rsp %b%b%b%b commit %b%b%b%b", bin_valid, bin_ready,
             rast_cmd_valid, rast_cmd_ready, rast_quad_valid, rast_quad_ready, shader_req_valid[0] & shader_req_ready[0],
             shader_req_valid[1] & shader_req_ready[1], shader_req_valid[2] & shader_req_ready[2],
             shader_req_valid[3] & shader_req_ready[3], shader_rsp_valid[0] & shader_rsp_ready[0],
             shader_rsp_valid[1] & shader_rsp_ready[1], shader_rsp_valid[2] & shader_rsp_ready[2],
             shader_rsp_valid[3] & shader_rsp_ready[3], commit_valid[0] & commit_ready[0],
             commit_valid[1] & commit_ready[1], commit_valid[2] & commit_ready[2], commit_valid[3] & commit_ready[3]);
    lost_position = '0;
    for (int x = 63; x >= 0; x--) if (g_shader[0].u_shader.outstanding[x]) lost_position = 6'(x);
    rst_n              = 1'b0;
    partitions_running = 1'b0;
    repeat (3) @(posedge clk);
    flush_models(1'b1);

    // Read and write the control port while the core is held
    repeat (8) @(posedge clk);
    expect_register(STATUS_ADDRESS, CORE_RESET);
    expect_register(ID_ADDRESS, ID_VALUE);
    read_register(COMMITTED_ADDRESS, data, SLVERR);
    read_register(ERROR_ADDRESS, data, SLVERR);
    write_register(ERROR_ADDRESS, 32'hf, SLVERR);

    // Refuse every command while the core is held, row 2's write included
    write_register(CONTROL_ADDRESS, RUN_SET | SHADER_RESET_DONE, SLVERR);
    write_register(CONTROL_ADDRESS, RUN_CLEAR, SLVERR);
    write_register(WORD0_ADDRESS, {24'h0, ~row_config[2][7:4], ~row_config[2][3:0]});
    write_register(COMMIT_ADDRESS, 32'd2, SLVERR);

    // Read a core register back to back across the release
    okay_seen = 1'b0;
    fork
      for (int k = 0; k < 14; k++) begin
        axi_read(ACCEPTED_ADDRESS, data, response, aborted);
        if (aborted || (response !== OKAY && response !== SLVERR)) begin
          tb_error($sformatf("QUADS_ACCEPTED read across the release: response %b", response));
        end else if (response == SLVERR) begin
          if (okay_seen) tb_error("QUADS_ACCEPTED refused after it had been served");
          if (data !== '0) tb_error($sformatf("refused QUADS_ACCEPTED read returned %h", data));
        end else begin
          okay_seen = 1'b1;
          if (data > quads_accepted) tb_error($sformatf("QUADS_ACCEPTED %0d after the reset, %0d accepted", data,
                                                        quads_accepted));
        end
      end
      begin
        repeat (6) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
    join
    if (!okay_seen) tb_error("QUADS_ACCEPTED never served after the core reset ended");
    if (core_first_transfer == 0 || core_first_transfer > 5) begin
      tb_error($sformatf("first bin word after the core reset at edge %0d after the release, expected the fifth",
                         core_first_transfer));
    end
    $display("%0.3f ns [core_reset] released, %0d quads lost, %0d kept at the rasterizer port", $realtime, quads_lost,
             quads_kept);
    committed_at_restart = total_committed;

    // Set run before the shader reset is reported, which leaves the partitions off
    expect_register(STATUS_ADDRESS, POWER_GOOD | SHADER_RESET_NEEDED, STATUS_DEFINED);
    expect_register(ERROR_ADDRESS, 32'h0);
    write_register(CONTROL_ADDRESS, RUN_SET);
    repeat (100) @(posedge clk);
    expect_register(STATUS_ADDRESS, POWER_GOOD | SHADER_RESET_NEEDED | RUN_REQUESTED, STATUS_DEFINED);

    // Return a beat of a quad that the reset lost, which waits at the closed port and is then discarded
    injected_before = injected[0];
    shader_inject(0, lost_position, 2'd0, 1'b0);
    closed_until = cycle;
    write_register(CONTROL_ADDRESS, SHADER_RESET_DONE);
    wait_status(RUNNING, RUNNING, 400, "RUNNING after SHADER_RESET_DONE");
    partitions_running = 1'b1;
    while (injected[0] == injected_before && cycle - closed_until < 2000) @(posedge clk);
    repeat (20) @(posedge clk);
    if (injected[0] == injected_before || total_committed != committed_at_restart) begin
      tb_error($sformatf("stale beat taken %0d times, %0d quads committed after it", injected[0] - injected_before,
                         total_committed - committed_at_restart));
    end
    expected_errors = RESPONSE;
    expect_register(ERROR_ADDRESS, expected_errors);
    write_register(ERROR_ADDRESS, RESPONSE);
    expected_errors = '0;

    // Send traffic on the rows, row 2 as before the refused write
    for (int tile = 0; tile < 2; tile++) push_full_tile(1, 4, 1'b1);
    wait_quiet(8000);
    if (quads_kept != 1) tb_error("the quad offered at the reset was not kept for the first cycle after it");
    check_idle();

    run_command_at_reset(CONTROL_ADDRESS, RUN_SET | SHADER_RESET_DONE);
    run_command_at_reset(COMMIT_ADDRESS, 32'd3);
    start_running();
    for (int tile = 0; tile < 2; tile++) push_full_tile(1, 4, 1'b1);
    wait_quiet(8000);
    check_idle();
    run_port_close_edges(1'b0);
    start_running();
    run_port_close_edges(1'b1);
    run_command_at_short_reset(SHADER_RESET_DONE);
    run_command_at_short_reset(RUN_SET);
    start_running();
    for (int tile = 0; tile < 2; tile++) push_full_tile(1, 4, 1'b1);
    wait_quiet(8000);
    check_idle();
  endtask

  // Assert the core reset at every half cycle around a command's write
  // The command either acts before the reset, which undoes it, or ends with SLVERR; nothing acts after the reset.
  task automatic run_command_at_reset(input logic [11:0] address, input logic [31:0] value);
    logic [1:0] response;
    logic       aborted;
    int         refused;
    refused = 0;
    for (int offset = 0; offset < 18; offset++) begin
      if (address == COMMIT_ADDRESS) begin
        row_config[3] = {56'd0, offset[0] ? 8'h5c : 8'hc3};
        write_register(WORD0_ADDRESS, {24'h0, row_config[3][7:0]});
      end

      // Let the clamps open, since a command that acts before the reset may start the run
      closed_until = cycle;
      fork
        axi_write(address, value, 4'hf, 3, response, aborted);
        begin
          do begin
            @(posedge clk);
            #(period_ns / 4.0);
          end while (!(axi_wvalid && axi_wready));
          #(offset * period_ns / 2.0);
          rst_n              = 1'b0;
          partitions_running = 1'b0;
          repeat (3) @(posedge clk);
          flush_models(1'b0);
          repeat (12) @(posedge clk);
          #(period_ns / 4.0);
          rst_n = 1'b1;
        end
      join
      if (aborted || (response !== OKAY && response !== SLVERR)) begin
        tb_error($sformatf("write of %h to 0x%03h with the core reset %0d half cycles after it: response %b%s", value,
                           address, offset, response, aborted ? ", not completed" : ""));
      end
      refused += response == SLVERR;
      repeat (40) @(posedge clk);
      expect_register(STATUS_ADDRESS, POWER_GOOD | SHADER_RESET_NEEDED, STATUS_DEFINED);
    end
    $display("%0.3f ns [core_reset] command to 0x%03h in flight at the core reset: %0d of 18 refused", $realtime, address,
             refused);
  endtask

  // Assert the core reset with every valid and ready of the core's ports held high, and note the edge at which each falls
  // The core's own ports must close after the second edge that samples rst_n low and the shader and commit ports after
  // the third. A held replay holds rast_cmd_valid high, and a completed tile commit_done_valid, but two tiles are open
  // at most, so each call holds one of them.
  task automatic run_port_close_edges(input logic done_pending);
    localparam logic [5:0] SERVED      = 6'd10;
    localparam logic [5:0] WAITING     = 6'd11;
    localparam int         WAITING_GAP = 40;
    localparam int         EDGES       = 3;
    logic [63:0] list [$];
    logic [3:0]  own_expected;
    logic [3:0]  own_open [EDGES + 1];
    logic [11:0] partition_open [EDGES + 1];
    logic        offered;
    logic        own_closed;
    logic        partition_closed;
    longint      start;
    string       held_output;
    round_trip  = 4;
    jitter      = 0;
    held_output = done_pending ? "commit_done_valid" : "rast_cmd_valid";
    clear_request_counts();

    // Complete a one-quad tile and hold back its completion
    if (done_pending) begin
      hold_done = 1'b1;
      list.delete();
      list.push_back(quad_command(0, 6'd20, 1));
      push_list(list);
      start = cycle;
      while (commit_done_valid !== 1'b1 && cycle - start < 2000) @(posedge clk);
    end

    // Leave a quad offered on every commit port and a request on every shader port
    #(period_ns / 4.0);
    for (int p = 0; p < 4; p++) u_tile_buffer.set_mode(p, READY_LOW);
    list.delete();
    for (int p = 0; p < 4; p++) list.push_back(quad_command(p, SERVED, 1 + p));
    for (int p = 0; p < 4; p++) list.push_back(quad_command(p, WAITING, 1 + p, p == 0 ? WAITING_GAP : 0));
    push_list(list);
    start = cycle;
    while (!(request_count[0][SERVED] == 1 && request_count[1][SERVED] == 1 && request_count[2][SERVED] == 1 &&
             request_count[3][SERVED] == 1) && cycle - start < 2000) @(posedge clk);
    #(period_ns / 4.0);
    req_ready_percent = 0;

    // Hold a replay at the command port when no completed tile is held
    if (!done_pending) begin
      while (lists_pending != 0 && cycle - start < 2000) @(posedge clk);
      #(period_ns / 4.0);
      cmd_ready_percent = 0;
      list.delete();
      list.push_back(quad_command(0, 6'd30, 1));
      push_list(list);
    end
    own_expected = {done_pending, 1'b1, !done_pending, 1'b1};
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
      own_open[0]       = {commit_done_valid, rast_quad_ready, rast_cmd_valid, bin_ready};
      partition_open[0] = '0;
      for (int p = 0; p < 4; p++) partition_open[0][3*p +: 3] = {commit_valid[p], shader_rsp_ready[p], shader_req_valid[p]};
      offered = (own_open[0] & own_expected) == own_expected && partition_open[0] == '1;
    end while (!offered && cycle - start < 3000);
    if (!offered) begin
      tb_error($sformatf("port close edges: ports not all open before the reset, own %b (done, quad, cmd, bin), %s %b",
                         own_open[0], "partitions", partition_open[0]));
    end

    // Assert the reset and read the ports after each edge that samples it low
    rst_n              = 1'b0;
    partitions_running = 1'b0;
    for (int edge_number = 1; edge_number <= EDGES; edge_number++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      own_open[edge_number]       = {commit_done_valid, rast_quad_ready, rast_cmd_valid, bin_ready};
      partition_open[edge_number] = '0;
      for (int p = 0; p < 4; p++) begin
        partition_open[edge_number][3*p +: 3] = {commit_valid[p], shader_rsp_ready[p], shader_req_valid[p]};
      end
    end
    flush_models(1'b0);
    repeat (8) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;

    // Compare with the interface's edge count
    for (int edge_number = 1; edge_number <= EDGES; edge_number++) begin
      own_closed       = edge_number >= 2;
      partition_closed = edge_number >= 3;
      if (own_closed ? own_open[edge_number] !== 4'b0000 : (own_open[edge_number] & own_expected) !== own_expected) begin
        tb_error($sformatf("port close edges: after edge %0d of the core reset the core's own ports read %b %s, expected %b",
                           edge_number, own_open[edge_number], "(done, quad, cmd, bin)", own_closed ? 4'b0000 : own_expected));
      end
      if (partition_open[edge_number] !== (partition_closed ? 12'h000 : 12'hfff)) begin
        tb_error($sformatf("port close edges: after edge %0d of the core reset the shader and commit ports read %b %s, expected %b",
                           edge_number, partition_open[edge_number], "(commit_valid, rsp_ready, req_valid by partition)",
                           partition_closed ? 12'h000 : 12'hfff));
      end
    end
    $display("%0.3f ns [core_reset] port close edges, %s held: own ports %b %b %b, shader and commit ports %h %h %h",
             $realtime, held_output, own_open[1], own_open[2], own_open[3], partition_open[1], partition_open[2],
             partition_open[3]);

    // Restore the models for the next phase
    #(period_ns / 4.0);
    for (int p = 0; p < 4; p++) u_tile_buffer.set_mode(p, READY_RANDOM);
    req_ready_percent = 100;
    cmd_ready_percent = 100;
    hold_done         = 1'b0;
    repeat (20) @(posedge clk);
    expect_register(STATUS_ADDRESS, POWER_GOOD | SHADER_RESET_NEEDED, STATUS_DEFINED);
  endtask

  // Hold rst_n low for the minimum four cycles, from half cycles before a command's data is taken to after the core
  // has acted on it
  // A command whose request still waits in the control domain when the core's ports close must end with SLVERR, and
  // the core must not act on it after the reset.
  task automatic run_command_at_short_reset(input logic [31:0] value);
    localparam int MINIMUM_RESET = 4;
    localparam int OFFSETS       = 10;
    // First offset at which the reset falls after the edge that takes the data
    localparam int DATA_EDGE     = 2;
    logic [1:0] response [OFFSETS];
    logic       aborted;
    logic       pending_refused;
    int         switches;
    string      outcomes;
    axi_delay_percent = 0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      fork
        axi_write(CONTROL_ADDRESS, value, 4'hf, 3, response[offset], aborted);
        begin
          // Find the cycle before the edge that takes the data
          do begin
            @(posedge clk);
            #(period_ns / 4.0);
          end while (!(axi_wvalid && axi_wready));
          #(offset * period_ns / 2.0);
          rst_n = 1'b0;
          repeat (MINIMUM_RESET) @(posedge clk);
          #(period_ns / 4.0);
          rst_n = 1'b1;
        end
      join
      if (aborted || (response[offset] !== OKAY && response[offset] !== SLVERR)) begin
        tb_error($sformatf("command %h with a four-cycle core reset %0d half cycles after its check point: response %b%s",
                           value, offset, response[offset], aborted ? ", not completed" : ""));
      end

      // Expect no effect of the command after the reset
      repeat (40) @(posedge clk);
      expect_register(STATUS_ADDRESS, POWER_GOOD | SHADER_RESET_NEEDED, STATUS_DEFINED);
    end
    axi_delay_percent = 20;

    // Expect SLVERR up to some offset and OKAY after it, and SLVERR for a reset that began after the data was taken
    switches        = 0;
    pending_refused = 1'b0;
    outcomes        = "";
    for (int offset = 0; offset < OFFSETS; offset++) begin
      if (offset > 0 && response[offset] != response[offset-1]) switches++;
      if (offset >= DATA_EDGE && response[offset] == SLVERR) pending_refused = 1'b1;
      outcomes = {outcomes, response[offset] == SLVERR ? "E" : (response[offset] == OKAY ? "O" : "?")};
    end
    if (switches != 1 || response[0] != SLVERR || !pending_refused) begin
      tb_error($sformatf("command %h at a four-cycle core reset: responses %s by half-cycle offset (E SLVERR, O OKAY), %s %0d",
                         value, outcomes, "expected E, then O, with E up to at least offset", DATA_EDGE));
    end
    $display("%0.3f ns [core_reset] command %h at a four-cycle core reset: responses %s by half-cycle offset", $realtime,
             value, outcomes);
  endtask

  // Control reset alone in mid-traffic
  task automatic run_control_reset();
    logic [31:0] data;
    logic [1:0]  response;
    logic        aborted;
    logic        found;
    int          commits_before;
    logic [63:0] list [$];
    round_trip = 100;
    use_rows(1, 4, 1'b1);
    bring_up();
    list.push_back(command(3, 8, 1, 1'b0, 16'hffff, 1'b1, 1, 1'b1));
    push_list(list);
    for (int tile = 0; tile < 8; tile++) push_full_tile(1, 4, 1'b1);
    wait_committed(400);
    expected_errors = QUAD_RESERVED;
    expect_register(ERROR_ADDRESS, expected_errors);
    commits_before = total_committed;

    // Reset the control domain while a read address is being accepted
    axi_delay_percent = 0;
    found = 1'b0;
    @(posedge ctl_clk);
    fork
      axi_read(STATUS_ADDRESS, data, response, aborted);
      begin
        for (int wait_cycles = 0; wait_cycles < 40 && !found; wait_cycles++) begin
          #(period_ns * 0.6);
          found = axi_arvalid && axi_arready;
          if (!found) @(posedge ctl_clk);
        end
        if (!found) tb_error("arvalid and arready never high together");
        ctl_rst_n = 1'b0;
        $display("%0.3f ns [control_reset] reset with arvalid %b arready %b, %0d quads outstanding", $realtime,
                 axi_arvalid, axi_arready, outstanding);
        repeat (3) @(posedge ctl_clk);
        axi_abort = 1'b1;
      end
    join
    if (!aborted && (response !== OKAY || (data & RUNNING) == 0)) begin
      tb_error($sformatf("STATUS read at the control reset gave %h (%b)", data, response));
    end
    @(posedge ctl_clk);
    axi_abort = 1'b0;

    // Offer a read through the reset, to be served in the first cycle after it
    fork
      begin
        axi_read(ID_ADDRESS, data, response, aborted);
        if (aborted || response !== OKAY || data !== ID_VALUE) begin
          tb_error($sformatf("ID read after the control reset gave %h (%b)", data, response));
        end
      end
      begin
        repeat (10) @(posedge ctl_clk);
        #(period_ns / 4.0);
        ctl_rst_n = 1'b1;
      end
    join
    if (total_committed == commits_before) tb_error("no quad committed across the control reset");
    if (ctl_first_transfer == 0 || ctl_first_transfer > 5) begin
      tb_error($sformatf("first access after the control reset at edge %0d after the release, expected the fifth",
                         ctl_first_transfer));
    end
    $display("%0.3f ns [control_reset] released, %0d quads committed meanwhile", $realtime,
             total_committed - commits_before);
    axi_delay_percent = 20;

    // The core kept running, with its error bits and counters
    expect_register(STATUS_ADDRESS, RUNNING | POWER_GOOD | RUN_REQUESTED, STATUS_DEFINED & ~PARTITIONS_IDLE);
    expect_register(ERROR_ADDRESS, expected_errors);
    use_rows(5, 1, 1'b1);
    write_row(5, row_config[5][7:0], 1'b1);
    list.delete();
    for (int k = 0; k < 4; k++) list.push_back(command(64 * k, 64, 1, 1'b1, 16'hffff, 1'b1, 5));
    push_list(list);
    wait_quiet(8000);
    check_idle();
    run_command_at_control_reset();
    check_idle();
  endtask

  // Assert the control reset at every half cycle from two control cycles before a row write's data transfer
  // A command that the core has not acknowledged is dropped, so the row keeps its old value or takes the new one,
  // and no row takes the cleared staging words. The sweep must see both outcomes of a write that the reset cut.
  task automatic run_command_at_control_reset();
    localparam int LEAD = 8;
    logic [63:0] list [$];
    logic [1:0]  response;
    logic        aborted;
    int          completed;
    int          old_before;
    int          new_before;
    int          kept_old;
    int          took_new;
    completed         = 0;
    kept_old          = 0;
    took_new          = 0;
    use_rows(0, 1, 1'b1);
    write_row(0, row_config[0][7:0], 1'b1);
    axi_delay_percent = 0;
    for (int offset = -LEAD; offset < 12; offset++) begin
      row_config[5] = {56'd0, offset[0] ? 8'h3a : 8'ha3};
      write_register(WORD0_ADDRESS, {24'h0, row_config[5][7:0]});

      // Offer the write so that its data is taken LEAD half cycles after the edge below
      @(posedge ctl_clk);
      fork
        begin
          #(period_ns);
          axi_write(COMMIT_ADDRESS, 32'd5, 4'hf, 3, response, aborted);
        end
        begin
          #(period_ns / 4.0 + (LEAD + offset) * period_ns / 2.0);
          ctl_rst_n = 1'b0;
          repeat (3) @(posedge ctl_clk);
          axi_abort = 1'b1;
        end
      join
      completed += !aborted;
      repeat (6) @(posedge ctl_clk);
      #(period_ns / 4.0);
      ctl_rst_n = 1'b1;
      axi_abort = 1'b0;
      repeat (8) @(posedge ctl_clk);

      // Read every loaded row through quads, those of row 5 all agreeing
      old_before = ambiguous_old;
      new_before = ambiguous_new;
      list.delete();
      for (int row = 0; row < 6; row++) begin
        list.push_back(command($urandom_range(255), row == 5 ? 8 : 2, 1, 1'b0, 16'hffff, 1'b1, row));
      end
      push_list(list);
      wait_quiet(3000);
      kept_old += ambiguous_old != old_before;
      took_new += ambiguous_new != new_before;
    end
    axi_delay_percent = 20;
    $display("%0.3f ns [control_reset] row write met by the control reset: %0d of %0d answered before it", $realtime,
             completed, LEAD + 12);
    $display("%0.3f ns [control_reset] writes cut by the control reset: %0d kept the old row, %0d took the new one",
             $realtime, kept_old, took_new);
    if (kept_old == 0 || took_new == 0) begin
      tb_error($sformatf("row writes cut by the control reset: %0d kept the old row and %0d took the new one, %s",
                         kept_old, took_new, "expected both outcomes"));
    end
  endtask

  // Drain and power cycle of VDD_SHD, then a loss of power while running
  task automatic run_power_cycle();
    logic [31:0] data;
    longint      rise;
    round_trip = 150;
    use_rows(1, 4, 1'b1);
    bring_up();
    for (int tile = 0; tile < 6; tile++) push_full_tile(1, 4, 1'b1);
    wait_committed(300);

    // Clear run and drain what reached the partitions
    $display("%0.3f ns [power_cycle] run cleared with %0d quads in flight", $realtime, outstanding);
    partitions_running = 1'b0;
    write_register(CONTROL_ADDRESS, RUN_CLEAR);
    expect_register(STATUS_ADDRESS, DRAINING | POWER_GOOD, RUNNING | DRAINING | POWER_GOOD | RUN_REQUESTED);
    wait_status(RUNNING | DRAINING, 32'h0, 3000, "the drain to finish");
    closed_from  = cycle;
    closed_until = NEVER;
    if (dispatched != 0) tb_error($sformatf("%0d quads dispatched and not committed at power-down", dispatched));

    // Check that quads taken at the port before the drain wait in the top with the clamps closed
    if (outstanding == 0) tb_error("no quad waits in the top's pipeline after the drain");
    $display("%0.3f ns [power_cycle] drained, %0d quads waiting", $realtime, outstanding);
    expect_register(STATUS_ADDRESS, POWER_GOOD, STATUS_DEFINED);
    note_partitions_reset();
    repeat (100) @(posedge clk);

    // Remove the supply, request run, and restore it
    #(period_ns / 4.0);
    shd_power_good = 1'b0;
    repeat (40) @(posedge clk);
    expect_register(STATUS_ADDRESS, 32'h0, STATUS_DEFINED);
    expect_register(ERROR_ADDRESS, 32'h0);
    write_register(CONTROL_ADDRESS, SHADER_RESET_DONE);
    write_register(CONTROL_ADDRESS, RUN_SET);
    expect_register(STATUS_ADDRESS, RUN_REQUESTED, STATUS_DEFINED);
    repeat (60) @(posedge clk);
    #(period_ns / 4.0);
    shd_power_good = 1'b1;
    rise = cycle + 1;
    closed_until = rise + 16;
    wait_status(RUNNING, RUNNING, 400, "RUNNING after power-up");
    partitions_running = 1'b1;
    wait_quiet(8000);
    check_idle();

    // Lose power while running
    for (int tile = 0; tile < 3; tile++) push_full_tile(1, 4, 1'b1);
    wait_committed(total_committed + 300);
    @(posedge clk);
    #(period_ns / 4.0);
    shd_power_good      = 1'b0;
    partitions_dropping = 1'b1;
    partitions_running  = 1'b0;
    closed_from         = cycle + 7;
    closed_until        = NEVER;
    $display("%0.3f ns [power_cycle] power lost with %0d quads outstanding", $realtime, outstanding);
    repeat (40) @(posedge clk);
    note_partitions_reset();
    expect_register(STATUS_ADDRESS, SHADER_RESET_NEEDED, STATUS_DEFINED);
    expect_register(ERROR_ADDRESS, POWER_LOST);
    #(period_ns / 4.0);
    shd_power_good = 1'b1;
    repeat (60) @(posedge clk);
    expect_register(STATUS_ADDRESS, POWER_GOOD | SHADER_RESET_NEEDED, STATUS_DEFINED);

    // Reset the core before further use
    @(posedge clk);
    core_reset(30, 1'b0);
    repeat (8) @(posedge clk);
    partitions_dropping = 1'b0;
    expect_register(ERROR_ADDRESS, 32'h0);
    expect_register(STATUS_ADDRESS, POWER_GOOD | SHADER_RESET_NEEDED, STATUS_DEFINED);
    start_running();
    for (int tile = 0; tile < 2; tile++) push_full_tile(1, 4, 1'b1);
    wait_quiet(10000);
    check_idle();
    run_drain_parked_quad();
  endtask

  // Park a quad in the relay register below each partition in turn, behind a full window whose oldest quad the shader
  // holds, then clear run and release that quad
  // When the oldest quad commits the window empties, and the parked quad enters a partition that was idle the cycle
  // before. The registered idle then reads high for a cycle with every relay empty, and the drain must outlast it.
  task automatic run_drain_parked_quad();
    localparam logic [5:0] OLDEST = 6'd0;
    localparam logic [5:0] PARKED = 6'd40;
    localparam int         SETTLE = 60;
    logic [63:0] list [$];
    int          committed_before;
    int          accepted_before;
    int          parked_requests;
    round_trip = 20;
    jitter     = 0;
    for (int p = 0; p < 4; p++) begin
      committed_before = total_committed;
      clear_request_counts();

      // Fill the window with the held oldest quad and quads at other positions, and let all but the oldest commit
      shader_hold(p, OLDEST);
      list.delete();
      list.push_back(quad_command(p, OLDEST, 1));
      for (int k = 0; k < WINDOW_DEPTH - 1; k++) list.push_back(quad_command(p, 6'(1 + k % 63), 1 + k % 4));
      push_list(list);
      wait_committed(committed_before + WINDOW_DEPTH - 1);
      repeat (SETTLE) @(posedge clk);

      // Send one more quad, which finds the window full and waits in the relay register
      accepted_before = quads_accepted;
      parked_requests = request_count[p][PARKED];
      list.delete();
      list.push_back(quad_command(p, PARKED, 2));
      push_list(list);
      while (quads_accepted == accepted_before) @(posedge clk);
      repeat (SETTLE) @(posedge clk);
      if (request_count[p][OLDEST] != 1 || request_count[p][PARKED] != parked_requests ||
          total_committed != committed_before + WINDOW_DEPTH - 1) begin
        tb_error($sformatf("drain with a parked quad, partition %0d: %0d requests for the held quad, %0d for the parked one, %s",
                           p, request_count[p][OLDEST], request_count[p][PARKED] - parked_requests,
                           $sformatf("%0d of %0d quads committed", total_committed - committed_before, WINDOW_DEPTH - 1)));
      end

      // Clear run, then release the oldest quad
      partitions_running = 1'b0;
      write_register(CONTROL_ADDRESS, RUN_CLEAR);
      expect_register(STATUS_ADDRESS, DRAINING | POWER_GOOD, RUNNING | DRAINING | POWER_GOOD | RUN_REQUESTED);
      shader_release(p, OLDEST);
      wait_status(RUNNING | DRAINING, 32'h0, 3000, "the drain with a parked quad to finish");
      closed_from  = cycle;
      closed_until = NEVER;
      if (total_committed != committed_before + WINDOW_DEPTH + 1 || outstanding != 0) begin
        tb_error($sformatf("drain with a parked quad, partition %0d: drain ended with %0d of %0d quads committed, %0d outstanding",
                           p, total_committed - committed_before, WINDOW_DEPTH + 1, outstanding));
      end
      $display("%0.3f ns [power_cycle] drain with a quad parked below partition %0d ended after it committed", $realtime, p);

      // Run again
      note_partitions_reset();
      start_running();
    end
    wait_quiet(3000);
    check_idle();
  endtask

  // Draw-state rows rewritten during full-rate traffic
  task automatic run_draw_state();
    logic [7:0]  configs [8] = '{8'hff, 8'h35, 8'hca, 8'h9c, 8'h0f, 8'hf3, 8'h61, 8'h7e};
    logic [63:0] list [$];
    logic        done;
    int          row;
    round_trip = 60;
    jitter     = 30;
    use_rows(1, 4, 1'b1);
    bring_up();
    for (int tile = 0; tile < 10; tile++) begin
      list.delete();
      for (int k = 0; k < 16; k++) list.push_back(command(16 * k, 16, 1, 1'b1, 16'hffff, 1'b1, 1 + k % 4));
      push_list(list);
    end
    done = 1'b0;
    fork
      begin
        wait_quiet(12000);
        done = 1'b1;
      end
      for (int rewrite = 0; rewrite < 16 && !done; rewrite++) begin
        repeat ($urandom_range(120, 40)) @(posedge clk);
        row = (rast_quad_valid && rast_quad_data[29:24] inside {[1:4]}) ? int'(rast_quad_data[29:24]) :
              $urandom_range(4, 1);
        row_config[row] = {56'd0, configs[(rewrite + row) % 8]};
        write_row(row, row_config[row][7:0], rewrite % 4 == 0);
      end
    join
    $display("%0.3f ns [draw_state] quads accepted during a row write: %0d read the old row, %0d the new", $realtime,
             ambiguous_old, ambiguous_new);
    check_idle();
    run_row_write_stalled();
  endtask

  // Write a draw-state row while the top's pipeline is full and stalled, first behind shaders that take no request and
  // then with run cleared, with quads of that row accepted just before and just after the write
  // The write must be answered while the pipeline stays stalled, quads accepted before it must read the old row and
  // quads accepted after it the new one. The reference model checks every quad's row.
  task automatic run_row_write_stalled();
    localparam int         ROW          = 6;
    localparam logic [7:0] SETTINGS [3] = '{8'h5a, 8'ha5, 8'h3c};
    logic [63:0] list [$];
    longint      rise;
    round_trip = 20;
    jitter     = 0;
    use_rows(ROW, 1, 1'b0);
    row_config[ROW] = {56'd0, SETTINGS[0]};
    write_row(ROW, SETTINGS[0], 1'b1);

    // Fill partition 0's window, its relay and the top's pipeline with shaders that take no request
    #(period_ns / 4.0);
    req_ready_percent = 0;
    list.delete();
    for (int k = 0; k < WINDOW_DEPTH + 16; k++) list.push_back(quad_command(0, 6'(k), ROW, 0, 1, 1'b0));
    push_lists(list);
    write_row_while_stalled(ROW, SETTINGS[1], "shaders taking no request");
    #(period_ns / 4.0);
    req_ready_percent = 100;
    wait_quiet(8000);

    // Clear run, remove the supply so that run can be requested without starting, and fill the top's pipeline
    partitions_running = 1'b0;
    write_register(CONTROL_ADDRESS, RUN_CLEAR);
    wait_status(RUNNING | DRAINING, 32'h0, 3000, "the drain before a stalled row write");
    closed_from  = cycle;
    closed_until = NEVER;
    note_partitions_reset();
    repeat (40) @(posedge clk);
    #(period_ns / 4.0);
    shd_power_good = 1'b0;
    list.delete();
    for (int k = 0; k < 16; k++) list.push_back(quad_command(k % 4, 6'(k), ROW, 0, 1, 1'b0));
    push_list(list);
    write_row_while_stalled(ROW, SETTINGS[2], "run cleared");

    // Request run, then restore the supply
    write_register(CONTROL_ADDRESS, RUN_SET);
    #(period_ns / 4.0);
    shd_power_good = 1'b1;
    rise         = cycle + 1;
    closed_until = rise + 16;
    wait_status(RUNNING, RUNNING, 400, "RUNNING after the stalled row write");
    partitions_running = 1'b1;
    wait_quiet(4000);
    check_idle();
  endtask

  // Wait for quads held at the rasterizer port, then write a row and expect its answer while they are held
  task automatic write_row_while_stalled(input int row, input logic [7:0] setting, input string stall);
    localparam int STALL_CYCLES = 40;
    localparam int ANSWER_LIMIT = 200;
    int     number;
    int     answer_cycles;
    int     accepted_before;
    int     held_cycles;
    longint start;
    logic [2:0] result;

    // Wait until no quad has been taken for a while with one offered
    held_cycles = 0;
    start       = cycle;
    while (held_cycles < STALL_CYCLES && cycle - start < 4000) begin
      @(posedge clk);
      held_cycles = (rast_quad_valid && !rast_quad_ready) ? held_cycles + 1 : 0;
    end
    accepted_before = quads_accepted;

    // Write the row and time its answer
    row_config[row] = {56'd0, setting};
    write_register(WORD0_ADDRESS, {24'($urandom), setting});
    number = u_axi.submit_write(COMMIT_ADDRESS, 32'(row), 4'hf, 0);
    start  = cycle;
    while (u_axi.writes_completed < number && cycle - start < ANSWER_LIMIT) @(posedge clk);
    answer_cycles = int'(cycle - start);
    if (u_axi.writes_completed < number) begin
      tb_error($sformatf("row %0d write not answered within %0d cycles with the top's pipeline stalled by %s", row,
                         ANSWER_LIMIT, stall));
    end
    if (quads_accepted != accepted_before || !(rast_quad_valid && !rast_quad_ready)) begin
      tb_error($sformatf("row %0d write with %s: %0d quads taken during the write, rast_quad_valid %b rast_quad_ready %b",
                         row, stall, quads_accepted - accepted_before, rast_quad_valid, rast_quad_ready));
    end
    while (u_axi.writes_completed < number) @(posedge ctl_clk);
    result = u_axi.write_result(number);
    if (result !== {1'b0, OKAY}) tb_error($sformatf("row %0d write with %s: result %b", row, stall, result));
    $display("%0.3f ns [draw_state] row %0d written to %h in %0d cycles, pipeline stalled by %s, %0d quads held upstream",
             $realtime, row, setting, answer_cycles, stall, quads_waiting + 1);
  endtask

  // Several tiles in flight, with the tile handshake held back
  task automatic run_tiles();
    logic [63:0] list [$];
    logic        done;
    round_trip           = 20;
    jitter               = 160;
    done_ready_percent   = 30;
    commit_ready_percent = 90;
    use_rows(1, 4, 1'b1);
    bring_up();
    for (int tile = 0; tile < 20; tile++) begin
      if (tile % 5 == 3) begin
        list.delete();
        list.push_back(command(0, 0, 0, 1'b0, 16'h0, 1'b0, 1 + tile % 4));
        push_list(list);
      end else begin
        push_random_tile(3, 24, 1, 4);
      end
    end
    done = 1'b0;
    fork
      begin
        wait_quiet(20000);
        done = 1'b1;
      end
      while (!done) begin
        repeat (200) @(posedge clk);
        hold_done = 1'b1;
        repeat (100) @(posedge clk);
        hold_done = 1'b0;
      end
    join
    if (tiles_done != 20) tb_error($sformatf("%0d of 20 tiles completed", tiles_done));
    if (replay_held_cycles == 0) tb_error("no list waited for a tile completion");
    $display("%0.3f ns [tiles] %0d tiles completed, a list waited %0d cycles behind two open tiles", $realtime,
             tiles_done, replay_held_cycles);
    check_idle();
    run_third_tile();
    run_tile_tag();
    check_idle();
  endtask

  // Hold the tile handshake with three one-quad tiles sent: the third list waits for the first completion
  task automatic run_third_tile();
    logic [63:0] list [$];
    int          accepted_before;
    int          committed_before;
    int          done_before;
    round_trip           = 20;
    jitter               = 0;
    commit_ready_percent = 100;
    done_ready_percent   = 100;
    hold_done            = 1'b1;
    accepted_before      = quads_accepted;
    committed_before     = total_committed;
    done_before          = tiles_done;
    for (int tile = 0; tile < 3; tile++) begin
      list.delete();
      list.push_back(quad_command(tile, 6'(5 * tile), 1 + tile));
      push_list(list);
    end
    wait_committed(committed_before + 2);
    repeat (300) @(posedge clk);
    if (quads_accepted != accepted_before + 2 || lists_pending != 1 || rast_cmd_valid || tiles_done != done_before) begin
      tb_error($sformatf("with two tiles open and their completion held: %0d quads taken, %0d lists stored, rast_cmd_valid %b",
                         quads_accepted - accepted_before, lists_pending, rast_cmd_valid));
    end
    hold_done = 1'b0;
    wait_quiet(3000);
    if (tiles_done != done_before + 3) tb_error($sformatf("%0d of 3 tiles completed", tiles_done - done_before));
  endtask

  // Hold the last quad of a tile in the shader while the next tile commits under the other tag
  task automatic run_tile_tag();
    logic [63:0] list [$];
    int          committed_before;
    int          done_edges_before;
    int          tag_one_before;
    logic        first_tag;
    first_tag         = u_model.next_tile_tag();
    committed_before  = total_committed;
    done_edges_before = done_valid_edges;
    tag_one_before    = tile_one_beats;
    shader_hold(1, 6'd9);
    list.delete();
    list.push_back(row_command(1, 6'd0, 6, 1));
    list.push_back(quad_command(1, 6'd9, 2));
    push_list(list);
    list.delete();
    for (int p = 0; p < 4; p++) list.push_back(row_command(p, 6'd16, 8, 3));
    push_list(list);
    wait_committed(committed_before + 38);
    repeat (100) @(posedge clk);
    if (done_valid_edges != done_edges_before || total_committed != committed_before + 38 ||
        tile_one_beats - tag_one_before != (first_tag ? 24 : 128)) begin
      tb_error($sformatf("tile tag %b held open: commit_done_valid high %0d cycles, %0d quads and %0d tag-1 beats committed",
                         first_tag, done_valid_edges - done_edges_before, total_committed - committed_before,
                         tile_one_beats - tag_one_before));
    end
    shader_release(1, 6'd9);
    wait_quiet(3000);
    $display("%0.3f ns [tiles] tile %b completed after its held quad, the next tile having committed", $realtime,
             first_tag);
  endtask

  // Run the selected test
  initial begin
    int seed;
    rst_n                = 1'b0;
    ctl_rst_n            = 1'b0;
    shd_power_good       = 1'b0;
    scan_en              = 1'b0;
    test_mode            = 1'b0;
    scan_in              = '0;
    bin_gap_percent      = 0;
    quad_gap_percent     = 0;
    cmd_ready_percent    = 100;
    req_ready_percent    = 100;
    rsp_gap_percent      = 0;
    commit_ready_percent = 100;
    done_ready_percent   = 100;
    axi_delay_percent    = 20;
    round_trip           = 200;
    jitter               = 0;
    hold_done            = 1'b0;
    shader_flush         = 1'b0;
    rast_flush           = 1'b0;
    rast_keep            = 1'b0;
    axi_abort            = 1'b0;
    clear_latency        = 1'b0;
    partitions_reset     = 1'b0;
    request_logging      = 1'b0;
    done_valid_edges     = 0;
    tile_one_beats       = 0;
    for (int p = 0; p < 4; p++) begin
      for (int x = 0; x < 64; x++) begin
        accept_edge[p][x]    = 0;
        request_edge[p][x]   = 0;
        request_seen[p][x]   = 1'b0;
        last_beat_edge[p][x] = 0;
        request_count[p][x]  = 0;
      end
    end
    check_enable         = 1'b0;
    closed_from          = 0;
    closed_until         = NEVER;
    partitions_running   = 1'b0;
    partitions_dropping  = 1'b0;
    expected_errors      = '0;
    cycle                = 0;
    tb_errors            = 0;
    core_low_edges       = 0;
    core_high_edges      = 0;
    ctl_low_edges        = 0;
    ctl_high_edges       = 0;
    core_reset_seen      = 1'b0;
    ctl_reset_seen       = 1'b0;
    core_first_transfer  = 0;
    ctl_first_transfer   = 0;
    last_commit_total    = 0;
    last_commit_cycle    = 0;
    next_progress        = 1024;
    bin_stall_cycles     = 0;
    replay_held_cycles   = 0;
    watchdog_cycles      = 60000;
    for (int p = 0; p < 4; p++) response_stall[p] = 0;
    for (int row = 0; row < 64; row++) begin
      row_config[row] = '0;
      row_used[row]   = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("[tb] test %s", test_name);

    case (test_name)
      "workload":        run_workload();
      "long_round_trip": run_long_round_trip();
      "same_position":   run_same_position();
      "latency":         run_latency();
      "registers":       run_registers();
      "bin_overflow":    run_bin_overflow();
      "backpressure":    run_backpressure();
      "core_reset":      run_core_reset();
      "control_reset":   run_control_reset();
      "power_cycle":     run_power_cycle();
      "draw_state":      run_draw_state();
      "tiles":           run_tiles();
      default:           tb_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
