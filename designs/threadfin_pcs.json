{
  "top": "threadfin_pcs",
  "files": [
    "rtl/pcs_clock_gate.sv",
    "rtl/pcs_sram_2p128x64.sv",
    "rtl/pcs_gearbox.sv",
    "rtl/pcs_skp_tracker.sv",
    "rtl/pcs_block_lock.sv",
    "rtl/pcs_lane_front.sv",
    "rtl/pcs_descrambler.sv",
    "rtl/pcs_marker_detect.sv",
    "rtl/pcs_deskew_buffer.sv",
    "rtl/pcs_lane.sv",
    "rtl/pcs_pair_regs.sv",
    "rtl/pcs_lane_pair.sv",
    "rtl/pcs_reset_pipe.sv",
    "rtl/pcs_station.sv",
    "rtl/pcs_deskew_ctrl.sv",
    "rtl/pcs_lane_xbar.sv",
    "rtl/pcs_merge.sv",
    "rtl/pcs_mode_seq.sv",
    "rtl/pcs_top_regs.sv",
    "rtl/pcs_cfg_decoder.sv",
    "rtl/threadfin_pcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "threadfin_pcs_tb",
    "files": [
      "tb/threadfin_pcs_model.sv",
      "tb/threadfin_pcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=p130",
      "+test=flit_skp",
      "+test=ethernet",
      "+test=modes,relock_old_markers",
      "+test=lockloss",
      "+test=skew",
      "+test=training,retrain_scramble",
      "+test=config",
      "+test=reset,reset_outputs,reset_short,reset_errors",
      "+test=lock",
      "+test=realign,flit_offset +reset_cycles=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/threadfin_pcs_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "pcs_lane_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/threadfin_pcs/config.mk",
    "sdc": [
      "flow/threadfin_pcs/threadfin_pcs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merged_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
