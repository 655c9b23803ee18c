{
  "top": "pcs_lane_pair",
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
    "rtl/pcs_lane_pair.sv"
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
    "top": "pcs_lane_pair_tb",
    "files": [
      "tb/pcs_lane_pair_model.sv",
      "tb/pcs_lane_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pcs_lane_pair/bad_outputs.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=registers,scramble",
      "+test=p130",
      "+test=flit",
      "+test=e66",
      "+test=e257,eth_relock",
      "+test=flush",
      "+test=modes",
      "+test=reset,pcie_relock",
      "+test=lock,disable_faults",
      "+test=disable,disabled_pattern",
      "+test=stop,scramble_stop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pcs_lane_pair_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_lane_pair/config.mk",
    "sdc": [
      "flow/pcs_lane_pair/pcs_lane_pair.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
