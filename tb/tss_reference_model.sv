// Scheduler reference model
`timescale 1ns / 1ps

module tss_reference_model (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         check_enable,
  input  logic         clear_latency,
  input  logic         partitions_reset,
  // Rasterizer ports and tile handshake
  input  logic         rast_cmd_valid,
  input  logic         rast_cmd_ready,
  input  logic         rast_cmd_last,
  input  logic         rast_quad_valid,
  input  logic         rast_quad_ready,
  input  logic [95:0]  rast_quad_data,
  input  logic         commit_done_valid,
  input  logic         commit_done_ready,
  // Shader and commit ports by partition
  input  logic         req_valid [4],
  input  logic         req_ready [4],
  input  logic [79:0]  req_data [4],
  input  logic         rsp_valid [4],
  input  logic         rsp_ready [4],
  input  logic [135:0] rsp_data [4],
  input  logic         commit_valid [4],
  input  logic         commit_ready [4],
  input  logic [127:0] commit_data [4],
  input  logic [15:0]  commit_byte_en [4],
  input  logic [7:0]   commit_row [4],
  input  logic         commit_tile [4],
  // AXI write channels
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_bvalid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bready,
  // Counts for the bench
  output int           quads_accepted,
  output int           quads_committed,
  output int           tiles_done,
  output int           tiles_ended,
  output int           tiles_open,
  output int           total_committed,
  output int           outstanding,
  output int           dispatched,
  output int           bogus_beats,
  output int           reserved_quads,
  output int           ambiguous_old,
  output int           ambiguous_new,
  output int           latency_max,
  output int           latency_count,
  output int           quads_lost,
  output int           errors
);

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] WORD0_ADDRESS   = 12'h020;
  localparam logic [11:0] COMMIT_ADDRESS  = 12'h040;
  localparam int          DONE_SLACK      = 64;
  localparam int          WINDOW_DEPTH    = 128;
  localparam int          PICK_SLACK      = 3;

  typedef struct packed {
    logic [31:0]  serial;
    logic [31:0]  accept_cycle;
    logic [31:0]  ready_lows;
    logic [31:0]  tile_index;
    logic [36:0]  primitive_word;
    logic [15:0]  coverage;
    logic [5:0]   position;
    logic [5:0]   draw;
    logic         tile;
    logic [7:0]   config_old;
    logic [7:0]   config_new;
    logic         ambiguous;
    logic [3:0]   window;
    logic         config_known;
    logic         held;
    logic [7:0]   run_epoch;
    logic         first_at_position;
    logic         presented;
    logic         dispatched;
    logic [2:0]   returned;
    logic [7:0]   setting;
    logic [31:0]  returned_cycle;
    logic [31:0]  ready_cycle;
  } quad_t;

  // Quads in arrival order at each position of each partition
  quad_t       positions [4][64][$];
  logic [127:0] returned_data [4][64][4];

  // Commit stream state per partition
  int          beat_phase [4];
  logic [5:0]  beat_position [4];

  // Response row pairing per partition
  logic        pair_waiting [4];

  // Commit order per partition: the last committed position and the cycles of the last three fourth beats
  logic [5:0]  last_position [4];
  longint      last_beat_cycle [4][3];
  int          commits_seen [4];
  int          order_checks;

  // Request order per partition: the cycles of the last two requests taken
  longint      last_request_cycle [4][2];
  int          requests_seen [4];

  // Quads inserted since the partition left reset, which give the window entry of the next one
  int          inserted [4];

  // Tiles since core reset, counted by tile_end quads
  int          tile_quads [16];
  logic        tile_end_seen [16];
  int          tile_filling;
  int          done_count;
  int          done_wait;
  int          replays_started;
  logic        replay_active;

  // Draw-state rows as written, and the row write in progress
  logic [7:0]  row_setting [64];
  logic        row_known [64];
  logic [31:0] staging [8];
  logic        staging_known [8];
  logic        window_open;
  logic [5:0]  window_row;
  logic [7:0]  window_setting;
  logic        window_setting_known;
  int          window_count;
  int          window_old_serial [16];
  int          window_old_lows [16];
  int          window_new_serial [16];
  int          window_new_lows [16];
  logic        window_failed [16];
  logic        window_single [16];

  // Rows whose write was cut off by a control reset, either old or new until a quad shows which
  logic        row_pending [64];
  logic [7:0]  row_pending_setting [64];
  int          row_pending_window [64];

  // AXI write in progress
  logic        address_seen;
  logic        data_seen;
  logic        write_delivered;
  logic        write_applied;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  // Run requests as acknowledged
  logic        intake_stopped;
  logic [7:0]  run_epoch;

  longint      cycle;
  int          serial;
  int          ready_lows;
  int          core_low_edges;
  int          core_high_edges;
  int          ctl_low_edges;
  int          ctl_high_edges;

  initial begin
    quads_accepted  = 0;
    quads_committed = 0;
    tiles_done      = 0;
    tiles_ended     = 0;
    tiles_open      = 0;
    total_committed = 0;
    outstanding     = 0;
    dispatched      = 0;
    bogus_beats     = 0;
    reserved_quads  = 0;
    ambiguous_old   = 0;
    ambiguous_new   = 0;
    latency_max     = 0;
    latency_count   = 0;
    quads_lost      = 0;
    errors          = 0;
    cycle           = 0;
    serial          = 0;
    ready_lows      = 0;
    core_low_edges  = 0;
    core_high_edges = 0;
    ctl_low_edges   = 0;
    ctl_high_edges  = 0;
    window_count    = 0;
    window_open     = 1'b0;
    window_row      = '0;
    window_setting      = '0;
    window_setting_known = 1'b0;
    address_seen    = 1'b0;
    data_seen       = 1'b0;
    write_delivered = 1'b0;
    write_applied   = 1'b0;
    write_address   = '0;
    write_data      = '0;
    write_strobe    = '0;
    intake_stopped  = 1'b1;
    run_epoch       = '0;
    order_checks    = 0;
    for (int r = 0; r < 64; r++) begin
      row_setting[r]         = '0;
      row_known[r]           = 1'b0;
      row_pending[r]         = 1'b0;
      row_pending_setting[r] = '0;
      row_pending_window[r]  = 0;
    end
    for (int w = 0; w < 8; w++) begin
      staging[w]       = '0;
      staging_known[w] = 1'b0;
    end
    for (int s = 0; s < 16; s++) begin
      window_old_serial[s] = -1;
      window_old_lows[s]   = 0;
      window_new_serial[s] = 32'h7fffffff;
      window_new_lows[s]   = 0;
      window_failed[s]     = 1'b0;
      window_single[s]     = 1'b0;
    end
    reset_core_state();
  end

  function automatic void report(input string message);
    errors++;
    $display("%0.3f ns [model] ERROR: %s (cycle %0d)", $realtime, message, cycle);
  endfunction

  // Forget everything that a core reset clears
  function automatic void reset_core_state();
    int lost;
    lost = 0;
    for (int p = 0; p < 4; p++) begin
      for (int x = 0; x < 64; x++) begin
        lost += positions[p][x].size();
        positions[p][x].delete();
      end
      beat_phase[p]    = 0;
      beat_position[p] = '0;
    end
    reset_partitions();
    for (int t = 0; t < 16; t++) begin
      tile_quads[t]    = 0;
      tile_end_seen[t] = 1'b0;
    end
    quads_lost      += lost;
    tile_filling    = 0;
    done_count      = 0;
    done_wait       = 0;
    replays_started = 0;
    replay_active   = 1'b0;
    quads_accepted  = 0;
    quads_committed = 0;
    tiles_done      = 0;
    tiles_ended     = 0;
    intake_stopped  = 1'b1;
  endfunction

  // Forget what a partition reset clears: row pairing, commit order and window fill
  function automatic void reset_partitions();
    for (int p = 0; p < 4; p++) begin
      pair_waiting[p]  = 1'b0;
      last_position[p] = '0;
      commits_seen[p]  = 0;
      requests_seen[p] = 0;
      inserted[p]      = 0;
    end
  endfunction

  // Quads sent to partition p since it left reset, which gives the window entry of its next quad
  function automatic int inserted_count(input int p);
    return inserted[p];
  endfunction

  // Tile tag of the next quad at the rasterizer port
  function automatic logic next_tile_tag();
    return tile_filling[0];
  endfunction

  // Descriptor, pixel_live and pixel_samples of a quad under one draw-state row
  function automatic logic [79:0] request_for(input quad_t quad, input logic [7:0] setting);
    logic [15:0] effective;
    logic [3:0]  live;
    logic [11:0] samples;
    effective = quad.coverage & {4{setting[7:4]}};
    for (int pixel = 0; pixel < 4; pixel++) begin
      live[pixel]             = |effective[4*pixel +: 4];
      samples[3*pixel +: 3]   = 3'($countones(effective[4*pixel +: 4]));
    end
    return {samples, live, quad.primitive_word, quad.tile, setting[3:0], effective, quad.position};
  endfunction

  // Byte enables of one beat
  function automatic logic [15:0] byte_enables(input quad_t quad, input int pixel);
    logic [15:0] effective;
    logic [15:0] enables;
    effective = quad.coverage & {4{quad.setting[7:4]}};
    for (int sample = 0; sample < 4; sample++) begin
      enables[4*sample +: 4] = {4{effective[4*pixel + sample]}} & quad.setting[3:0];
    end
    return enables;
  endfunction

  // Check one cycle of a shader request port
  function automatic void check_request(input int p);
    logic [5:0]  position;
    logic        old_match;
    logic        new_match;
    int          slot;
    int          latency;
    quad_t       head;
    position = req_data[p][5:0];
    if (positions[p][position].size() == 0) begin
      report($sformatf("shader%0d request for position %0d with no quad waiting there: %h", p, position, req_data[p]));
      return;
    end
    head = positions[p][position][0];
    if (head.dispatched) begin
      report($sformatf("shader%0d request for position %0d before the quad there (serial %0d) has committed",
                       p, position, head.serial));
      return;
    end
    if (head.held && head.run_epoch == run_epoch) begin
      report($sformatf("shader%0d request for quad %0d, accepted after run was cleared, before run was set", p,
                       head.serial));
    end

    if (!head.presented) check_request_order(p, head);

    // Match the descriptor, taking either row where a row write was in progress
    if (!head.presented) begin
      old_match = req_data[p] === request_for(head, head.config_old);
      new_match = req_data[p] === request_for(head, head.config_new);
      head.setting  = head.config_old;
      if (!head.config_known) begin
        report($sformatf("quad %0d uses draw-state row %0d, which the bench has not written", head.serial, head.draw));
      end else if (!old_match && !new_match) begin
        report($sformatf("shader%0d request for position %0d: got %h, expected %h%s", p, position, req_data[p],
                         request_for(head, head.config_old),
                         head.ambiguous ? $sformatf(" or %h", request_for(head, head.config_new)) : ""));
      end else if (head.ambiguous && window_failed[head.window] && !old_match) begin
        report($sformatf("shader%0d request for position %0d: got %h, expected %h, the row write having failed", p,
                         position, req_data[p], request_for(head, head.config_old)));
      end else if (head.ambiguous && !window_failed[head.window] && old_match != new_match) begin
        slot = head.window;
        if (new_match) begin
          head.setting = head.config_new;
          ambiguous_new++;
          if (head.serial < window_new_serial[slot]) begin
            window_new_serial[slot] = head.serial;
            window_new_lows[slot]   = head.ready_lows;
          end
        end else begin
          ambiguous_old++;
          if (int'(head.serial) > window_old_serial[slot]) begin
            window_old_serial[slot] = head.serial;
            window_old_lows[slot]   = head.ready_lows;
          end
        end
        if (window_single[slot] && row_pending[head.draw] && row_pending_window[head.draw] == int'(slot)) begin
          if (new_match) row_setting[head.draw] = head.config_new;
          row_pending[head.draw] = 1'b0;
        end
        if (window_single[slot] && window_old_serial[slot] >= 0 && window_new_serial[slot] != 32'h7fffffff) begin
          report($sformatf("draw-state row %0d: quads %0d and %0d read different rows after a control reset cut its write",
                           head.draw, window_old_serial[slot], window_new_serial[slot]));
        end else if (window_old_serial[slot] >= window_new_serial[slot]) begin
          report($sformatf("draw-state row %0d: quad %0d read the old row after quad %0d read the new one",
                           head.draw, window_old_serial[slot], window_new_serial[slot]));
        end else if (window_old_serial[slot] >= 0 && window_new_serial[slot] != 32'h7fffffff &&
                     window_new_lows[slot] <= window_old_lows[slot]) begin
          report($sformatf("draw-state row %0d: quads %0d (old) and %0d (new) with no rast_quad_ready low cycle between",
                           head.draw, window_old_serial[slot], window_new_serial[slot]));
        end
      end
      head.presented = 1'b1;
      latency = int'(cycle) - int'(head.accept_cycle);
      if (head.first_at_position) begin
        latency_count++;
        if (latency > latency_max) latency_max = latency;
      end
    end else if (req_data[p] !== request_for(head, head.setting)) begin
      report($sformatf("shader%0d request for position %0d changed to %h", p, position, req_data[p]));
    end

    if (req_ready[p]) begin
      head.dispatched = 1'b1;
      head.returned   = 3'd0;
      last_request_cycle[p][1] = last_request_cycle[p][0];
      last_request_cycle[p][0] = cycle;
      requests_seen[p]++;
    end
    positions[p][position][0] = head;
  endfunction

  // Check that no older quad of the partition was ready, and not yet selected, when this request was selected
  // A request may be selected while one earlier request is still ahead of it, so only quads that were ready by
  // the time the request two ahead of it was taken count.
  function automatic void check_request_order(input int p, input quad_t head);
    longint anchor;
    quad_t  older;
    if (requests_seen[p] < 2) return;
    anchor = last_request_cycle[p][1];
    for (int x = 0; x < 64; x++) begin
      if (positions[p][x].size() == 0) continue;
      older = positions[p][x][0];
      if (older.serial < head.serial && !older.presented && longint'(older.ready_cycle) + PICK_SLACK <= anchor) begin
        report($sformatf("shader%0d request for quad %0d at position %0d while the older quad %0d at position %0d was ready",
                         p, head.serial, head.position, older.serial, older.position));
        break;
      end
    end
  endfunction

  // Check that a quad starting to commit is the first returned quad above the last committed position
  // The pick for a quad may be made while up to two earlier quads are still in the commit pipeline, so only
  // quads whose fourth beat was returned before the fourth beat of the quad two ahead of the last one count.
  function automatic void check_commit_order(input int p, input logic [5:0] position);
    longint anchor;
    int     distance;
    int     other;
    quad_t  waiting;
    if (commits_seen[p] < 3) return;
    anchor   = last_beat_cycle[p][2];
    distance = (int'(position) - int'(last_position[p]) - 1 + 64) % 64;
    order_checks++;
    for (int step = 0; step < distance; step++) begin
      other = (int'(last_position[p]) + 1 + step) % 64;
      if (positions[p][other].size() == 0) continue;
      waiting = positions[p][other][0];
      if (waiting.dispatched && waiting.returned == 3'd4 && longint'(waiting.returned_cycle) + PICK_SLACK <= anchor) begin
        report($sformatf("commit%0d: position %0d commits after position %0d while position %0d, returned at cycle %0d, waits",
                         p, position, last_position[p], other, waiting.returned_cycle));
        break;
      end
    end
  endfunction

  // Check one accepted commit beat
  function automatic void check_commit(input int p, input int done_accepted);
    logic [5:0] position;
    int         pixel;
    quad_t      head;
    position = commit_row[p][7:2];
    pixel    = int'(commit_row[p][1:0]);
    if (beat_phase[p] == 0) begin
      beat_position[p] = position;
      if (pixel == 0) check_commit_order(p, position);
    end
    if (pixel != beat_phase[p] || position != beat_position[p]) begin
      report($sformatf("commit%0d row %h: expected pixel %0d of position %0d next", p, commit_row[p], beat_phase[p],
                       beat_position[p]));
      beat_phase[p]    = pixel;
      beat_position[p] = position;
    end
    if (positions[p][position].size() == 0) begin
      report($sformatf("commit%0d beat for position %0d with no quad there", p, position));
      beat_phase[p] = (pixel + 1) % 4;
      return;
    end
    head = positions[p][position][0];
    if (!head.dispatched) begin
      report($sformatf("commit%0d beat for position %0d before quad %0d was dispatched", p, position, head.serial));
    end else if (int'(head.returned) <= pixel) begin
      report($sformatf("commit%0d beat %0d of position %0d before the shader returned it", p, pixel, position));
    end else if (commit_data[p] !== returned_data[p][position][pixel]) begin
      report($sformatf("commit%0d row %h data %h, expected %h", p, commit_row[p], commit_data[p],
                       returned_data[p][position][pixel]));
    end
    if (commit_byte_en[p] !== byte_enables(head, pixel)) begin
      report($sformatf("commit%0d row %h byte enables %h, expected %h", p, commit_row[p], commit_byte_en[p],
                       byte_enables(head, pixel)));
    end
    if (commit_tile[p] !== head.tile) begin
      report($sformatf("commit%0d row %h tile %b, expected %b", p, commit_row[p], commit_tile[p], head.tile));
    end
    if (int'(head.tile_index) > done_accepted + 1) begin
      report($sformatf("commit%0d beat of tile %0d while tile %0d is not yet completed", p, head.tile_index,
                       done_accepted));
    end

    // Retire the quad on its fourth beat
    beat_phase[p] = (pixel + 1) % 4;
    if (pixel == 3) begin
      last_position[p]      = position;
      last_beat_cycle[p][2] = last_beat_cycle[p][1];
      last_beat_cycle[p][1] = last_beat_cycle[p][0];
      last_beat_cycle[p][0] = cycle;
      commits_seen[p]++;
      void'(positions[p][position].pop_front());
      if (positions[p][position].size() > 0) positions[p][position][0].ready_cycle = 32'(cycle + 1);
      tile_quads[head.tile_index % 16]--;
      quads_committed++;
      total_committed++;
    end
  endfunction

  // Check one accepted response beat, or count it as one to be discarded
  function automatic void check_response(input int p);
    logic [5:0] position;
    int         pixel;
    position = rsp_data[p][133:128];
    pixel    = int'(rsp_data[p][135:134]);
    if (positions[p][position].size() == 0 || !positions[p][position][0].dispatched ||
        int'(positions[p][position][0].returned) != pixel || (pixel % 2 == 0 && pair_waiting[p])) begin
      bogus_beats++;
      return;
    end
    returned_data[p][position][pixel] = rsp_data[p][127:0];
    positions[p][position][0].returned = positions[p][position][0].returned + 3'd1;
    pair_waiting[p] = pixel % 2 == 0;
    if (pixel == 3) positions[p][position][0].returned_cycle = 32'(cycle);
  endfunction


  // Record one quad accepted at the rasterizer port
  function automatic void accept_quad();
    quad_t      quad;
    logic [3:0] qx;
    logic [3:0] qy;
    int         p;
    int         slot;
    qx = rast_quad_data[19:16];
    qy = rast_quad_data[23:20];
    p  = int'({qy[0], qx[0]});
    quad                   = '0;
    quad.serial            = serial;
    quad.accept_cycle      = 32'(cycle);
    quad.ready_lows        = ready_lows;
    quad.tile_index        = tile_filling;
    quad.primitive_word         = rast_quad_data[68:32];
    quad.coverage          = rast_quad_data[15:0];
    quad.position          = {qy[3:1], qx[3:1]};
    quad.draw              = rast_quad_data[29:24];
    quad.tile              = tile_filling[0];
    quad.held              = intake_stopped;
    quad.run_epoch         = run_epoch;
    quad.first_at_position = positions[p][quad.position].size() == 0;
    quad.config_old           = row_setting[quad.draw];
    quad.config_new           = row_setting[quad.draw];
    quad.config_known         = row_known[quad.draw];
    if (row_pending[quad.draw]) begin
      quad.ambiguous  = 1'b1;
      quad.config_new = row_pending_setting[quad.draw];
      quad.window     = 4'(row_pending_window[quad.draw]);
    end
    if (window_open && window_row == quad.draw) begin
      quad.ambiguous = 1'b1;
      quad.config_new   = window_setting;
      quad.window    = 4'(window_count);
      quad.config_known = row_known[quad.draw] && window_setting_known;
    end
    inserted[p]++;
    if (rast_quad_data[31] || |rast_quad_data[95:69]) reserved_quads++;
    if (tile_filling - done_count >= 15) report("more than 15 tiles open");
    positions[p][quad.position].push_back(quad);
    tile_quads[tile_filling % 16]++;
    if (rast_quad_data[30]) begin
      tile_end_seen[tile_filling % 16] = 1'b1;
      tile_filling++;
      tiles_ended++;
    end
    serial++;
    quads_accepted++;
  endfunction

  // Apply a register write once its response shows
  function automatic void apply_write(input logic [1:0] response);
    int word;
    if (response == 2'b00 && write_address == CONTROL_ADDRESS) begin
      if (write_data[0]) begin
        intake_stopped = 1'b0;
        run_epoch++;
      end
      if (write_data[1]) intake_stopped = 1'b1;
    end
    if (response == 2'b00 && write_address >= WORD0_ADDRESS && write_address < COMMIT_ADDRESS) begin
      word                = int'(write_address - WORD0_ADDRESS) / 4;
      staging[word]       = write_data;
      staging_known[word] = 1'b1;
    end
    if (window_open && write_address == COMMIT_ADDRESS) begin
      if (response == 2'b00 && !window_failed[window_count % 16]) begin
        row_setting[window_row]   = window_setting;
        row_known[window_row] = window_setting_known;
        row_pending[window_row] = 1'b0;
      end else begin
        window_failed[window_count % 16] = 1'b1;
      end
      window_open = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    logic ctl_edge;
    logic complete;
    logic core_open;
    logic ctl_open;
    int   oldest;
    int   done_before;

    ctl_edge = ctl_clk;
    cycle   <= cycle + 1;
    if (clear_latency) begin
      latency_max   = 0;
      latency_count = 0;
    end

    // Take transfers only at edges where the ports may be open, since the bench checks the others
    core_open = rst_n ? core_high_edges >= 4 : core_low_edges < 2;
    ctl_open  = ctl_rst_n ? ctl_high_edges >= 4 : ctl_low_edges < 2;

    if (check_enable && core_open) begin
      done_before = done_count;

      // Requests first, so that a request beside its elder's last beat counts as early
      for (int p = 0; p < 4; p++) begin
        if (req_valid[p]) check_request(p);
      end

      // Tile completions, before this edge's commits
      oldest   = done_count % 16;
      complete = done_count < tile_filling && tile_end_seen[oldest] && tile_quads[oldest] == 0;
      if (commit_done_valid && !complete) begin
        report($sformatf("commit_done_valid for tile %0d before it has fully committed (%0d quads left, end %s)",
                         done_count, tile_quads[oldest], tile_end_seen[oldest] ? "seen" : "not seen"));
      end
      if (complete && !commit_done_valid && rst_n) begin
        done_wait++;
        if (done_wait == DONE_SLACK) report($sformatf("no commit_done_valid %0d cycles after tile %0d completed",
                                                      DONE_SLACK, done_count));
      end else begin
        done_wait = 0;
      end
      if (commit_done_valid && commit_done_ready && complete) begin
        tile_end_seen[oldest] = 1'b0;
        done_count++;
        tiles_done++;
      end

      for (int p = 0; p < 4; p++) begin
        if (commit_valid[p] && commit_ready[p]) check_commit(p, done_before);
      end
      for (int p = 0; p < 4; p++) begin
        if (rsp_valid[p] && rsp_ready[p]) check_response(p);
      end
    end

    // Register writes whose response shows now, whatever the core's reset
    if (check_enable && ctl_edge && ctl_open && write_delivered && !write_applied && axi_bvalid) begin
      write_applied = 1'b1;
      apply_write(axi_bresp);
    end

    if (check_enable && core_open) begin
      // Replay starts, at most two tiles open
      if (rast_cmd_valid && !replay_active) begin
        if (replays_started > done_before + 1) begin
          report($sformatf("list %0d replayed before tile %0d completion was accepted", replays_started,
                           replays_started - 2));
        end
        replay_active = 1'b1;
        replays_started++;
      end
      if (rast_cmd_valid && rast_cmd_ready && rast_cmd_last) replay_active = 1'b0;

      if (rast_quad_valid && rast_quad_ready) accept_quad();
      if (!rast_quad_ready) ready_lows++;
    end

    // Register writes reaching the slave now
    if (check_enable) begin
      if (ctl_edge && ctl_open) begin
        if (axi_bvalid && axi_bready) begin
          address_seen    = 1'b0;
          data_seen       = 1'b0;
          write_delivered = 1'b0;
        end
        if (axi_awvalid && axi_awready) begin
          address_seen  = 1'b1;
          write_address = axi_awaddr;
        end
        if (axi_wvalid && axi_wready) begin
          data_seen    = 1'b1;
          write_data   = axi_wdata;
          write_strobe = axi_wstrb;
        end
        if (address_seen && data_seen && !write_delivered) begin
          write_delivered = 1'b1;
          write_applied   = 1'b0;
          if (write_address == COMMIT_ADDRESS && write_strobe == 4'hf && write_data[31:6] == '0) begin
            window_count++;
            window_open      = 1'b1;
            window_row       = write_data[5:0];
            window_setting       = staging[0][7:0];
            window_setting_known = staging_known[0];
            window_old_serial[window_count % 16] = -1;
            window_new_serial[window_count % 16] = 32'h7fffffff;
            window_failed[window_count % 16]     = 1'b0;
            window_single[window_count % 16]     = 1'b0;
          end
        end
      end
    end

    // Clear state once a reset has reached the ports
    core_low_edges  <= rst_n ? 0 : core_low_edges + 1;
    core_high_edges <= rst_n ? core_high_edges + (core_high_edges < 8 ? 1 : 0) : 0;
    if (!rst_n && core_low_edges == 1) reset_core_state();
    if (partitions_reset) reset_partitions();
    if (ctl_edge) begin
      ctl_low_edges  <= ctl_rst_n ? 0 : ctl_low_edges + 1;
      ctl_high_edges <= ctl_rst_n ? ctl_high_edges + (ctl_high_edges < 8 ? 1 : 0) : 0;
      if (!ctl_rst_n && ctl_low_edges == 1) begin
        if (window_open && window_setting_known && !row_pending[window_row]) begin
          window_count++;
          row_pending[window_row]         = 1'b1;
          row_pending_setting[window_row] = window_setting;
          row_pending_window[window_row]  = window_count % 16;
          window_old_serial[window_count % 16] = -1;
          window_new_serial[window_count % 16] = 32'h7fffffff;
          window_failed[window_count % 16]     = 1'b0;
          window_single[window_count % 16]     = 1'b1;
        end else if (window_open) begin
          row_known[window_row] = 1'b0;
        end
        window_open     = 1'b0;
        address_seen    = 1'b0;
        data_seen       = 1'b0;
        write_delivered = 1'b0;
        for (int w = 0; w < 8; w++) staging_known[w] = 1'b0;
      end
    end

    // Publish counts
    tiles_open  = replays_started - done_count;
    outstanding = 0;
    dispatched  = 0;
    for (int p = 0; p < 4; p++) begin
      for (int x = 0; x < 64; x++) begin
        outstanding += positions[p][x].size();
        if (positions[p][x].size() > 0 && positions[p][x][0].dispatched) dispatched++;
      end
    end
  end

endmodule
