// Ordering invariants at the top's ports
`timescale 1ns / 1ps

module tss_invariants (
  input logic         clk,
  input logic         ctl_clk,
  input logic         rst_n,
  input logic         ctl_rst_n,
  input logic         shd_power_good,
  input logic         scan_en,
  input logic         test_mode,
  input logic         bin_valid,
  input logic         bin_ready,
  input logic         rast_cmd_valid,
  input logic         rast_cmd_ready,
  input logic         rast_cmd_last,
  input logic         rast_quad_valid,
  input logic         rast_quad_ready,
  input logic [95:0]  rast_quad_data,
  input logic         commit_done_valid,
  input logic         commit_done_ready,
  input logic         shader_req_valid [4],
  input logic         shader_req_ready [4],
  input logic [79:0]  shader_req_data [4],
  input logic         shader_rsp_valid [4],
  input logic         shader_rsp_ready [4],
  input logic         commit_valid [4],
  input logic         commit_ready [4],
  input logic [15:0]  commit_byte_en [4],
  input logic [7:0]   commit_row [4],
  input logic         commit_tile [4],
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [11:0]  axi_awaddr,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [31:0]  axi_wdata,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic         axi_rvalid,
  input logic         axi_rready
);

  localparam int PARTITIONS   = 4;
  localparam int POSITIONS    = 64;
  localparam int LAST_PIXEL   = 3;
  localparam int REPORT_LIMIT = 20;

  // Edges from a reset pin through the synchronizer's two stages and its logic stage
  localparam int SYNC_EDGES = 3;

  // Power good: clamps closed at most five edges after it falls, run only after 16 edges high
  localparam int CLAMP_CLOSE_EDGES        = 5;
  localparam int POWER_GOOD_QUALIFY_EDGES = 16;

  // A partition whose response ready was high this recently was out of reset
  localparam int LIVE_EDGES = 16;

  // At most two tiles open, counted in a ring of slots
  localparam int OPEN_TILE_LIMIT = 2;
  localparam int TILE_SLOTS      = 4;

  // Commands that start the run after a core reset
  localparam logic [11:0] CONTROL_ADDRESS       = 12'h004;
  localparam int          RUN_SET_BIT           = 0;
  localparam int          SHADER_RESET_DONE_BIT = 2;

  // A quad taken at the rasterizer port
  typedef struct packed {
    logic [36:0] primitive_word;
    logic [15:0] coverage;
    logic        tile_tag;
    logic [31:0] tile;
    logic [63:0] accepted;
    logic        verified;
  } quad_record_t;

  // Core domain: pin models and run conditions
  longint       cycle;
  int           reports;
  logic [1:0]   core_sync;
  logic         core_stage;
  int           core_samples;
  logic         core_armed;
  logic         order_valid;
  int           power_good_high_edges;
  int           power_good_low_edges;
  int           last_high_run;
  int           response_ready_age;
  int           run_set_base;
  int           reset_done_base;

  // Quads by partition and position: taken and not yet dispatched, and the one in the shader
  quad_record_t waiting [PARTITIONS][POSITIONS][$];
  quad_record_t shaded [PARTITIONS][POSITIONS];
  logic         shaded_valid [PARTITIONS][POSITIONS];
  logic [15:0]  shaded_coverage [PARTITIONS][POSITIONS];
  logic [3:0]   shaded_write_mask [PARTITIONS][POSITIONS];
  logic [1:0]   next_pixel [PARTITIONS][POSITIONS];
  logic         request_held [PARTITIONS];

  // Tiles since the core reset
  int           lists_started;
  int           tiles_ended;
  int           tiles_done;
  logic         list_active;
  logic         done_held;
  int           tile_quads [TILE_SLOTS];
  int           tile_commits [TILE_SLOTS];

  // Control domain
  logic [1:0]   control_sync;
  logic         control_stage;
  int           control_samples;
  logic         control_armed;
  int           control_reports;
  logic [11:0]  write_addresses [$];
  logic [31:0]  write_data [$];
  int           run_set_writes;
  int           reset_done_writes;

  // Work done, for the summary
  int           dispatches;
  int           compared;
  int           commits;
  int           completions;
  int           core_resets;
  int           control_resets;
  int           core_closed_edges;
  int           partition_closed_edges;
  int           control_closed_edges;
  int           suspensions;

  // Start with every check off, since the first reset arms them
  initial begin
    cycle                  = 0;
    reports                = 0;
    core_sync              = '0;
    core_stage             = 1'b0;
    core_samples           = 0;
    core_armed             = 1'b0;
    power_good_high_edges  = 0;
    power_good_low_edges   = 0;
    last_high_run          = 0;
    response_ready_age     = LIVE_EDGES;
    run_set_base           = 0;
    reset_done_base        = 0;
    control_sync           = '0;
    control_stage          = 1'b0;
    control_samples        = 0;
    control_armed          = 1'b0;
    control_reports        = 0;
    run_set_writes         = 0;
    reset_done_writes      = 0;
    dispatches             = 0;
    compared               = 0;
    commits                = 0;
    completions            = 0;
    core_resets            = 0;
    control_resets         = 0;
    core_closed_edges      = 0;
    partition_closed_edges = 0;
    control_closed_edges   = 0;
    suspensions            = 0;
    clear_order();
  end

  function automatic logic transfer(input logic valid, input logic ready);
    return valid === 1'b1 && ready === 1'b1;
  endfunction

  function automatic void report(input int invariant, input string message);
    reports++;
    if (reports <= REPORT_LIMIT) $error("[invariant %0d] %s (cycle %0d)", invariant, message, cycle);
  endfunction

  // Forget every quad and tile, as a core reset does
  function automatic void clear_order();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int x = 0; x < POSITIONS; x++) begin
        waiting[p][x].delete();
        shaded[p][x]            = '0;
        shaded_valid[p][x]      = 1'b0;
        shaded_coverage[p][x]   = '0;
        shaded_write_mask[p][x] = '0;
        next_pixel[p][x]        = '0;
      end
      request_held[p] = 1'b0;
    end
    for (int slot = 0; slot < TILE_SLOTS; slot++) begin
      tile_quads[slot]   = 0;
      tile_commits[slot] = 0;
    end
    lists_started = 0;
    tiles_ended   = 0;
    tiles_done    = 0;
    list_active   = 1'b0;
    done_held     = 1'b0;
    order_valid   = 1'b1;
  endfunction

  // Stop comparing the descriptors of the quads in flight
  // scan_en and test_mode open the clock gates and hold the RAMs' writes off, so these quads may carry stale
  // descriptors. They are still followed by position and count.
  function automatic void forget_descriptors();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int x = 0; x < POSITIONS; x++) begin
        for (int i = 0; i < waiting[p][x].size(); i++) waiting[p][x][i].verified = 1'b0;
        shaded[p][x].verified = 1'b0;
      end
    end
  endfunction

  // Tell whether the partitions are in reset
  // They are from the core logic's reset until both commands that start the run have been written, while power
  // good has not been high for 16 edges, and from five edges after it falls.
  function automatic logic partitions_closed();
    logic run_written;
    logic power_closed;
    run_written = run_set_writes != run_set_base && reset_done_writes != reset_done_base;
    if (shd_power_good === 1'b1) begin
      power_closed = power_good_high_edges < POWER_GOOD_QUALIFY_EDGES;
    end else begin
      power_closed = power_good_low_edges >= CLAMP_CLOSE_EDGES || last_high_run <= POWER_GOOD_QUALIFY_EDGES;
    end
    return !core_stage || !run_written || power_closed;
  endfunction

  // Invariant 3 on the core clock: no transfer at a port whose logic is in reset
  function automatic void check_core_ports();
    logic core_closed;
    logic partition_closed;
    core_closed      = !(core_sync[1] && core_stage);
    partition_closed = partitions_closed();
    core_closed_edges      += core_closed;
    partition_closed_edges += partition_closed;
    if (core_closed) begin
      if (transfer(bin_valid, bin_ready)) report(3, "bin stream transfer with the core in reset");
      if (transfer(rast_cmd_valid, rast_cmd_ready)) report(3, "rasterizer command transfer with the core in reset");
      if (transfer(rast_quad_valid, rast_quad_ready)) report(3, "rasterizer quad transfer with the core in reset");
      if (transfer(commit_done_valid, commit_done_ready)) report(3, "tile completion transfer with the core in reset");
    end
    if (partition_closed) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (transfer(shader_req_valid[p], shader_req_ready[p])) begin
          report(3, $sformatf("shader%0d request transfer with partition %0d in reset", p, p));
        end
        if (transfer(shader_rsp_valid[p], shader_rsp_ready[p])) begin
          report(3, $sformatf("shader%0d response transfer with partition %0d in reset", p, p));
        end
        if (transfer(commit_valid[p], commit_ready[p])) begin
          report(3, $sformatf("commit%0d transfer with partition %0d in reset", p, p));
        end
      end
    end
  endfunction

  // Invariant 1: no request offered at a position while the quad dispatched there before it is uncommitted
  function automatic void check_offers();
    logic [5:0] position;
    for (int p = 0; p < PARTITIONS; p++) begin
      position = shader_req_data[p][5:0];
      if (shader_req_valid[p] === 1'b1 && !request_held[p] && shaded_valid[p][position]) begin
        report(1, $sformatf("shader%0d request at position %0d while the quad taken at cycle %0d is uncommitted there",
                            p, position, shaded[p][position].accepted));
      end
      request_held[p] = shader_req_valid[p] === 1'b1 && shader_req_ready[p] !== 1'b1;
    end
  endfunction

  // Invariant 2: every commit beat belongs to the quad in the shader at its position, in pixel order
  function automatic void follow_commits();
    logic [5:0]  position;
    logic [1:0]  pixel;
    logic [15:0] expected;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!transfer(commit_valid[p], commit_ready[p])) continue;
      position = commit_row[p][7:2];
      pixel    = commit_row[p][1:0];
      if (!shaded_valid[p][position]) begin
        report(2, $sformatf("commit%0d beat at position %0d with no quad dispatched there", p, position));
        continue;
      end
      for (int sample = 0; sample < 4; sample++) begin
        for (int channel = 0; channel < 4; channel++) begin
          expected[4*sample+channel] = shaded_coverage[p][position][4*pixel+sample] &
                                       shaded_write_mask[p][position][channel];
        end
      end
      if (pixel != next_pixel[p][position]) begin
        report(2, $sformatf("commit%0d beat of pixel %0d at position %0d, pixel %0d expected", p, pixel, position,
                            next_pixel[p][position]));
      end else if (shaded[p][position].verified &&
                   (commit_tile[p] !== shaded[p][position].tile_tag || commit_byte_en[p] !== expected)) begin
        report(2, $sformatf("commit%0d beat at position %0d with tile %b and byte enables %h, not %b and %h", p,
                            position, commit_tile[p], commit_byte_en[p], shaded[p][position].tile_tag, expected));
      end
      next_pixel[p][position] = pixel + 2'd1;
      if (pixel == 2'(LAST_PIXEL)) begin
        shaded_valid[p][position] = 1'b0;
        tile_commits[shaded[p][position].tile % TILE_SLOTS]++;
        commits++;
      end
    end
  endfunction

  // Invariant 2: every dispatch takes the oldest quad still waiting at its position
  // A quad is known by its primitive word and tile tag, and its effective coverage lies within the coverage it
  // was taken with.
  function automatic void follow_dispatches();
    logic [5:0]  position;
    logic [79:0] request;
    int          match;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!transfer(shader_req_valid[p], shader_req_ready[p])) continue;
      request  = shader_req_data[p];
      position = request[5:0];
      dispatches++;
      if (waiting[p][position].size() == 0) begin
        report(2, $sformatf("shader%0d dispatch at position %0d with no quad waiting there", p, position));
        continue;
      end
      match = -1;
      for (int i = 0; i < waiting[p][position].size() && match < 0; i++) begin
        if (!waiting[p][position][i].verified ||
            (request[63:27] == waiting[p][position][i].primitive_word &&
             request[26] == waiting[p][position][i].tile_tag &&
             (request[21:6] & ~waiting[p][position][i].coverage) == '0)) begin
          match = i;
        end
      end
      if (match > 0) begin
        report(2, $sformatf("shader%0d dispatch at position %0d of the quad taken at cycle %0d, ahead of %0d older",
                            p, position, waiting[p][position][match].accepted, match));
      end else if (match < 0) begin
        report(2, $sformatf("shader%0d dispatch at position %0d of primitive %h, which no quad waiting there has", p,
                            position, request[63:27]));
        match = 0;
      end
      compared += waiting[p][position][match].verified;
      shaded[p][position]            = waiting[p][position][match];
      shaded_valid[p][position]      = 1'b1;
      shaded_coverage[p][position]   = request[21:6];
      shaded_write_mask[p][position] = request[25:22];
      next_pixel[p][position]        = '0;
      waiting[p][position].delete(match);
    end
  endfunction

  // Invariant 4: at most two tiles open, and a tile closed only once all its quads have committed
  function automatic void check_tiles();
    int oldest;

    // Open a tile when its list's first beat is offered
    if (rast_cmd_valid === 1'b1 && !list_active) begin
      if (lists_started - tiles_done >= OPEN_TILE_LIMIT) begin
        report(4, $sformatf("list %0d replayed with tiles %0d and %0d open", lists_started, tiles_done,
                            tiles_done + 1));
      end
      lists_started++;
      list_active = 1'b1;
    end

    // Check a completion when it is offered
    oldest = tiles_done % TILE_SLOTS;
    if (commit_done_valid === 1'b1 && !done_held && (tiles_ended <= tiles_done ||
                                                     tile_commits[oldest] != tile_quads[oldest])) begin
      report(4, $sformatf("completion of tile %0d offered with %0d of its %0d quads committed%s", tiles_done,
                          tile_commits[oldest], tile_quads[oldest], tiles_ended <= tiles_done ? " and no end" : ""));
    end

    // Check the tile of a quad taken at the rasterizer port
    if (transfer(rast_quad_valid, rast_quad_ready) && tiles_ended - tiles_done >= OPEN_TILE_LIMIT) begin
      report(4, $sformatf("quad taken for tile %0d with tiles %0d and %0d open", tiles_ended, tiles_done,
                          tiles_done + 1));
    end
  endfunction

  // Close lists and tiles, and queue each quad taken at its position
  function automatic void follow_tiles();
    logic [1:0]   partition;
    logic [5:0]   position;
    quad_record_t quad;
    if (transfer(rast_cmd_valid, rast_cmd_ready) && rast_cmd_last === 1'b1) list_active = 1'b0;
    done_held = commit_done_valid === 1'b1 && commit_done_ready !== 1'b1;
    if (transfer(commit_done_valid, commit_done_ready)) begin
      tile_quads[tiles_done % TILE_SLOTS]   = 0;
      tile_commits[tiles_done % TILE_SLOTS] = 0;
      tiles_done++;
      completions++;
    end
    if (transfer(rast_quad_valid, rast_quad_ready)) begin
      partition           = {rast_quad_data[20], rast_quad_data[16]};
      position            = {rast_quad_data[23:21], rast_quad_data[19:17]};
      quad.primitive_word = rast_quad_data[68:32];
      quad.coverage       = rast_quad_data[15:0];
      quad.tile_tag       = tiles_ended[0];
      quad.tile           = tiles_ended;
      quad.accepted       = cycle;
      quad.verified       = 1'b1;
      waiting[partition][position].push_back(quad);
      tile_quads[tiles_ended % TILE_SLOTS]++;
      if (rast_quad_data[30] === 1'b1) tiles_ended++;
    end
  endfunction

  // Core domain, on the port values before each edge
  always @(posedge clk) begin
    if (core_samples >= SYNC_EDGES && !core_stage) core_armed = 1'b1;
    if (core_armed) begin
      check_core_ports();

      // Stop following the order when power good falls with the partitions running, since their quads are lost
      if (shd_power_good !== 1'b1 && core_stage && order_valid && response_ready_age < LIVE_EDGES) begin
        order_valid = 1'b0;
        suspensions++;
        $display("%0.3f ns [invariants] power good lost while running, order checks off until a core reset",
                 $realtime);
      end
      if (order_valid) begin
        if (scan_en === 1'b1 || test_mode === 1'b1) forget_descriptors();
        check_offers();
        check_tiles();
        follow_commits();
        follow_dispatches();
        follow_tiles();
      end

      // Reset the logic's state, and set aside the commands written so far, which the reset undoes
      // The partitions are held in reset too, so a later loss of power good finds them idle.
      if (!core_stage) begin
        core_resets += core_sync[1];
        clear_order();
        run_set_base       = run_set_writes;
        reset_done_base    = reset_done_writes;
        response_ready_age = LIVE_EDGES;
      end
    end

    // Step the pin models
    response_ready_age = response_ready_age + (response_ready_age < LIVE_EDGES ? 1 : 0);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (shader_rsp_ready[p] === 1'b1) response_ready_age = 0;
    end
    if (shd_power_good === 1'b1) begin
      power_good_high_edges = power_good_high_edges + (power_good_high_edges <= POWER_GOOD_QUALIFY_EDGES ? 1 : 0);
      power_good_low_edges  = 0;
      last_high_run         = power_good_high_edges;
    end else begin
      power_good_low_edges  = power_good_low_edges + (power_good_low_edges <= CLAMP_CLOSE_EDGES ? 1 : 0);
      power_good_high_edges = 0;
    end
    core_stage   = core_sync[1];
    core_sync    = {core_sync[0], rst_n === 1'b1};
    core_samples = core_samples + (core_samples < SYNC_EDGES ? 1 : 0);
    cycle++;
  end

  // Control domain
  always @(posedge ctl_clk) begin
    logic closed;
    if (control_samples >= SYNC_EDGES && !control_stage) control_armed = 1'b1;
    if (control_armed) begin

      // Invariant 3 on the control clock
      closed = !(control_sync[1] && control_stage);
      control_closed_edges += closed;
      if (closed && (transfer(axi_awvalid, axi_awready) || transfer(axi_wvalid, axi_wready) ||
                     transfer(axi_bvalid, axi_bready) || transfer(axi_arvalid, axi_arready) ||
                     transfer(axi_rvalid, axi_rready))) begin
        control_reports++;
        if (control_reports <= REPORT_LIMIT) begin
          $error("[invariant 3] AXI transfer with the control domain in reset: aw %b%b w %b%b b %b%b ar %b%b r %b%b",
                 axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_arvalid, axi_arready,
                 axi_rvalid, axi_rready);
        end
      end

      // Pair write addresses with write data, and count the commands that may start the run
      if (!control_stage) begin
        control_resets += control_sync[1];
        write_addresses.delete();
        write_data.delete();
      end else begin
        if (transfer(axi_awvalid, axi_awready)) write_addresses.push_back(axi_awaddr);
        if (transfer(axi_wvalid, axi_wready)) write_data.push_back(axi_wdata);
        if (write_addresses.size() > 0 && write_data.size() > 0) begin
          if (write_addresses[0] == CONTROL_ADDRESS && write_data[0][RUN_SET_BIT]) run_set_writes <= run_set_writes + 1;
          if (write_addresses[0] == CONTROL_ADDRESS && write_data[0][SHADER_RESET_DONE_BIT]) begin
            reset_done_writes <= reset_done_writes + 1;
          end
          void'(write_addresses.pop_front());
          void'(write_data.pop_front());
        end
      end
    end
    control_stage   = control_sync[1];
    control_sync    = {control_sync[0], ctl_rst_n === 1'b1};
    control_samples = control_samples + (control_samples < SYNC_EDGES ? 1 : 0);
  end

  // Fail a run in which no reset armed the checks, and say what was checked when asked
  // The summary is off by default, because a bench run must end with its verdict line.
  final begin
    if (!core_armed || !control_armed) $error("[invariants] no reset seen in both domains, so nothing was checked");
    if ($test$plusargs("invariants_summary")) begin
      $display("[invariants] %0d dispatches (%0d compared) and %0d commits followed, %0d tiles completed",
               dispatches, compared, commits, completions);
      $display("[invariants] ports closed at %0d core, %0d partition and %0d control edges", core_closed_edges,
               partition_closed_edges, control_closed_edges);
      $display("[invariants] %0d core and %0d control resets, order checks stopped %0d times by power good",
               core_resets, control_resets, suspensions);
    end
  end

endmodule
