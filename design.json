{
  "top": "ple",
  "files": [
    "rtl/ple_pkg.sv",
    "rtl/ple_sync.sv",
    "rtl/ple_reset_sync.sv",
    "rtl/ple_clock_gate.sv",
    "rtl/ple_clock_mux.sv",
    "rtl/ple_step_sram.sv",
    "rtl/ple_bank_sram.sv",
    "rtl/ple_small_sram.sv",
    "rtl/ple_command_receiver.sv",
    "rtl/ple_mac_lane.sv",
    "rtl/ple_feedforward.sv",
    "rtl/ple_pd_pipeline.sv",
    "rtl/ple_ring_node.sv",
    "rtl/ple_ring_bridge.sv",
    "rtl/ple_sequencer.sv",
    "rtl/ple.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ple_tb",
    "files": [
      "tb/ple_tb_pkg.sv",
      "tb/ple_ring_host.sv",
      "tb/ple_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=step_storm",
      "+test=integrate",
      "+test=saturation",
      "+test=base648",
      "+test=ff_resolution",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_lengths",
      "+test=backpressure",
      "+test=sample_window",
      "+test=ring_access",
      "+test=alignment"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ple_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 4600
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
