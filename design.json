{
  "top": "zfp_top",
  "files": [
    "rtl/zfp_pkg.sv",
    "rtl/zfp_program_pkg.sv",
    "rtl/zfp_clock_gate.sv",
    "rtl/zfp_control.sv",
    "rtl/zfp_dispatch.sv",
    "rtl/zfp_feedback.sv",
    "rtl/zfp_lane.sv",
    "rtl/zfp_lane_cmac.sv",
    "rtl/zfp_lane_input.sv",
    "rtl/zfp_lane_regfile.sv",
    "rtl/zfp_lane_regs.sv",
    "rtl/zfp_lane_rsqrt.sv",
    "rtl/zfp_lane_sequencer.sv",
    "rtl/zfp_lane_store.sv",
    "rtl/zfp_map_port.sv",
    "rtl/zfp_reset_sync.sv",
    "rtl/zfp_sram_2p.sv",
    "rtl/zfp_sram_sp.sv",
    "rtl/zfp_stream_rx.sv",
    "rtl/zfp_stream_tx.sv",
    "rtl/zfp_sync.sv",
    "rtl/zfp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "mac_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zfp_tb",
    "files": [
      "tb/zfp_tb_pkg.sv",
      "tb/zfp_tb_mapper.sv",
      "tb/zfp_tb_sink.sv",
      "tb/zfp_tb_source.sv",
      "tb/zfp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=near_singular,small_norms",
      "+test=extreme",
      "+test=back_to_back",
      "+test=core_reset",
      "+test=mac_reset",
      "+test=stall_reset",
      "+test=registers",
      "+test=collisions,feedback_refresh",
      "+test=stream_stalls",
      "+test=resets_alone",
      "+test=lane_state"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/zfp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "zfp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null
  },
  "goal": {
    "figure": "bench_sounding_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
