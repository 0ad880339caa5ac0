{
  "top": "erne_top",
  "files": [
    "rtl/erne_pkg.sv",
    "rtl/erne_bit_sync.sv",
    "rtl/erne_reset_sync.sv",
    "rtl/erne_clock_gate.sv",
    "rtl/erne_sram_2p_512x32.sv",
    "rtl/erne_divider.sv",
    "rtl/erne_vote_lane.sv",
    "rtl/erne_skid_buffer.sv",
    "rtl/erne_pair_arbiter.sv",
    "rtl/erne_head_front.sv",
    "rtl/erne_bank.sv",
    "rtl/erne_peak_seam.sv",
    "rtl/erne_peak_walk.sv",
    "rtl/erne_peak_window.sv",
    "rtl/erne_peak_moment.sv", "rtl/erne_peak_centroid.sv",
    "rtl/erne_peak_engine.sv",
    "rtl/erne_ring_node.sv",
    "rtl/erne_revision.sv",
    "rtl/erne_head_settings.sv",
    "rtl/erne_head.sv",
    "rtl/erne_sram_1p_256x64.sv",
    "rtl/erne_sram_1p_64x64.sv",
    "rtl/erne_top_settings.sv",
    "rtl/erne_top_peak_collect.sv",
    "rtl/erne_top_normalizer.sv",
    "rtl/erne_top_rotate_merge.sv",
    "rtl/erne_top_plane_stream.sv",
    "rtl/erne_top_core.sv",
    "rtl/erne_top_pass_through.sv",
    "rtl/erne_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_pt",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erne_top_tb",
    "files": [
      "tb/erne_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=frame_end", "+test=resets", "+test=reset_sweep", "+test=ring", "+test=heads", "+test=head_reenable", "+test=backpressure", "+test=scenes", "+test=pass_through +seed=3 +also=read_reset,core_reset_ring", "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2", "+test=backpressure +seed=5 +verilator+rand+reset+2 +verilator+seed+5"]
  },
  "spec": "doc/specification.rst",
  "model": "model/erne_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "erne_head"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/erne_top.tcl",
    "sdc": [
      "constraints/erne_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
