{
  "top": "zfp_lane",
  "files": [
    "rtl/zfp_pkg.sv",
    "rtl/zfp_program_pkg.sv",
    "rtl/zfp_clock_gate.sv",
    "rtl/zfp_lane.sv",
    "rtl/zfp_lane_cmac.sv",
    "rtl/zfp_lane_input.sv",
    "rtl/zfp_lane_regfile.sv",
    "rtl/zfp_lane_regs.sv",
    "rtl/zfp_lane_rsqrt.sv",
    "rtl/zfp_lane_sequencer.sv",
    "rtl/zfp_lane_store.sv",
    "rtl/zfp_sram_2p.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zfp_tb",
    "files": [
      "rtl/zfp_control.sv",
      "rtl/zfp_dispatch.sv",
      "rtl/zfp_feedback.sv",
      "rtl/zfp_map_port.sv",
      "rtl/zfp_reset_sync.sv",
      "rtl/zfp_sram_sp.sv",
      "rtl/zfp_stream_rx.sv",
      "rtl/zfp_stream_tx.sv",
      "rtl/zfp_sync.sv",
      "rtl/zfp_top.sv",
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
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=lane_state"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/zfp_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk"
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
