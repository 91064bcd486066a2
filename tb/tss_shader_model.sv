// Shader core model
`timescale 1ns / 1ps

module tss_shader_model #(
  parameter int PARTITION = 0
) (
  input  logic         clk,
  input  logic         enable,
  input  logic         flush,
  input  int           round_trip,
  input  int           jitter,
  input  int           ready_percent,
  input  int           gap_percent,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [79:0]  req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [135:0] rsp_data,
  output int           in_flight,
  output int           injected,
  output int           errors
);

  // Requests waiting for their round trip, earliest first
  longint     due_cycle [$];
  logic [5:0] due_position [$];
  logic [7:0] injections [$];
  logic [7:0] interleaved [$];
  logic       outstanding [64];
  logic       held [64];

  longint     cycle;
  logic       sending;
  logic       sending_injection;
  logic       interleave_sent;
  logic [5:0] send_position;
  logic [1:0] send_pixel;
  logic [5:0] inject_position;
  logic [1:0] inject_pixel;

  initial begin
    req_ready         = 1'b0;
    rsp_valid         = 1'b0;
    rsp_data          = '0;
    in_flight         = 0;
    injected          = 0;
    errors            = 0;
    cycle             = 0;
    sending           = 1'b0;
    sending_injection = 1'b0;
    interleave_sent   = 1'b0;
    send_position     = '0;
    send_pixel        = '0;
    inject_position   = '0;
    inject_pixel      = '0;
    for (int i = 0; i < 64; i++) begin
      outstanding[i] = 1'b0;
      held[i]        = 1'b0;
    end
  end

  // Queue a beat for a position and pixel that the partition does not expect, sent between quads
  task automatic inject(input logic [5:0] position, input logic [1:0] pixel);
    injections.push_back({pixel, position});
  endtask

  // Queue such a beat to go between the next beat 0 or 2 of a quad and its pair
  task automatic inject_within(input logic [5:0] position, input logic [1:0] pixel);
    interleaved.push_back({pixel, position});
  endtask

  // Keep the results of one position, or of all, until released
  task automatic hold(input logic [5:0] position);
    held[position] = 1'b1;
  endtask

  task automatic hold_all();
    for (int i = 0; i < 64; i++) held[i] = 1'b1;
  endtask

  task automatic release_position(input logic [5:0] position);
    held[position] = 1'b0;
  endtask

  task automatic release_all();
    for (int i = 0; i < 64; i++) held[i] = 1'b0;
  endtask

  always @(posedge clk) begin
    logic   beat_held;
    logic   present;
    int     slot;
    longint due;

    cycle <= cycle + 1;

    // Hold still until the design's outputs mean something, and drop everything on a shader reset
    if (flush || !enable) begin
      due_cycle.delete();
      due_position.delete();
      injections.delete();
      interleaved.delete();
      for (int i = 0; i < 64; i++) outstanding[i] = 1'b0;
      sending           = 1'b0;
      sending_injection = 1'b0;
      interleave_sent   = 1'b0;
      rsp_valid <= 1'b0;
      req_ready <= 1'b0;
      in_flight <= 0;
    end else begin
      // Take a request and schedule its result
      if (req_valid && req_ready) begin
        if (outstanding[req_data[5:0]]) begin
          errors <= errors + 1;
          $display("%0.3f ns [shader%0d] ERROR: request for position %0d while its previous quad is in the shader",
                   $realtime, PARTITION, req_data[5:0]);
        end
        outstanding[req_data[5:0]] = 1'b1;
        due  = cycle + round_trip - 1 + $urandom_range(jitter);
        slot = due_cycle.size();
        while (slot > 0 && due_cycle[slot-1] > due) slot--;
        due_cycle.insert(slot, due);
        due_position.insert(slot, req_data[5:0]);
      end

      // Retire the beat that was taken
      beat_held = rsp_valid;
      if (rsp_valid && rsp_ready) begin
        beat_held = 1'b0;
        if (sending_injection) begin
          sending_injection = 1'b0;
          injected <= injected + 1;
        end else begin
          if (send_pixel == 2'd3) begin
            sending = 1'b0;
            outstanding[send_position] = 1'b0;
          end
          if (!send_pixel[0]) interleave_sent = 1'b0;
          send_pixel = send_pixel + 2'd1;
        end
      end

      // Offer the next beat, injections between quads or between the two beats of a row
      if (!beat_held) begin
        present = 1'b0;
        if (!sending && injections.size() > 0) begin
          {inject_pixel, inject_position} = injections.pop_front();
          sending_injection = 1'b1;
        end else if (sending && send_pixel[0] && !interleave_sent && interleaved.size() > 0) begin
          {inject_pixel, inject_position} = interleaved.pop_front();
          sending_injection = 1'b1;
          interleave_sent   = 1'b1;
        end else if (!sending) begin
          slot = -1;
          for (int i = 0; i < due_cycle.size() && slot < 0; i++) begin
            if (due_cycle[i] > cycle) break;
            if (!held[due_position[i]]) slot = i;
          end
          if (slot >= 0) begin
            send_position = due_position[slot];
            due_cycle.delete(slot);
            due_position.delete(slot);
            send_pixel = 2'd0;
            sending    = 1'b1;
          end
        end
        if (sending_injection) begin
          present = 1'b1;
          rsp_data <= {inject_pixel, inject_position, $urandom, $urandom, $urandom, $urandom};
        end else if (sending && $urandom_range(99) >= gap_percent) begin
          present = 1'b1;
          rsp_data <= {send_pixel, send_position, $urandom, $urandom, $urandom, $urandom};
        end
        rsp_valid <= present;
        if (!present) rsp_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      end

      req_ready <= $urandom_range(99) < ready_percent;
      in_flight <= due_cycle.size() + (sending ? 1 : 0);
    end
  end

endmodule
