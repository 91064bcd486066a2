{
  "top": "riesa_tss",
  "files": [
    "rtl/tss_clock_gate.sv",
    "rtl/tss_sram_128x64.sv",
    "rtl/tss_sram_64x256.sv",
    "rtl/tss_two_slot_queue.sv",
    "rtl/tss_select.sv",
    "rtl/tss_scoreboard.sv",
    "rtl/tss_window.sv",
    "rtl/tss_dispatch.sv",
    "rtl/tss_commit.sv",
    "rtl/tss_staging.sv",
    "rtl/tss_partition.sv",
    "rtl/tss_sync.sv",
    "rtl/tss_reset_sync.sv",
    "rtl/tss_sram_256x64.sv",
    "rtl/tss_bin_buffer.sv",
    "rtl/tss_replay.sv",
    "rtl/tss_quad_input.sv",
    "rtl/tss_draw_state.sv",
    "rtl/tss_draw_staging.sv",
    "rtl/tss_distributor.sv",
    "rtl/tss_relay.sv",
    "rtl/tss_tile_tracker.sv",
    "rtl/tss_power_ctrl.sv",
    "rtl/tss_event_counter.sv",
    "rtl/tss_core_registers.sv",
    "rtl/tss_regs.sv",
    "rtl/tss_clamp_enable.sv",
    "rtl/tss_isolation.sv",
    "rtl/riesa_tss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "riesa_tss_tb",
    "files": [
      "tb/tss_axi_master.sv",
      "tb/tss_bin_driver.sv",
      "tb/tss_handshake_checker.sv",
      "tb/tss_rasterizer_model.sv",
      "tb/tss_reference_model.sv",
      "tb/tss_replay_checker.sv",
      "tb/tss_shader_model.sv",
      "tb/tss_tile_buffer_model.sv",
      "tb/tss_invariants.sv",
      "tb/riesa_tss_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=long_round_trip +period_ns=1.0",
      "+test=same_position +period_ns=1.0",
      "+test=latency +period_ns=1.0",
      "+test=registers +period_ns=1.0",
      "+test=bin_overflow +period_ns=1.0",
      "+test=backpressure +seed=1 +period_ns=1.0",
      "+test=core_reset +period_ns=1.0",
      "+test=control_reset +period_ns=1.0",
      "+test=power_cycle +period_ns=1.0",
      "+test=draw_state +period_ns=1.0",
      "+test=tiles +period_ns=1.0"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "tb/tss_reference_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "tss_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/riesa_tss_1ghz/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
