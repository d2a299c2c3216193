{
  "top": "ldpc_dec",
  "files": [
    "rtl/ldpc_code_pkg.sv",
    "rtl/ldpc_pkg.sv",
    "rtl/ldpc_axi_regs.sv",
    "rtl/ldpc_bist.sv",
    "rtl/ldpc_bist_compare.sv",
    "rtl/ldpc_check_ring.sv",
    "rtl/ldpc_check_update.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_core.sv",
    "rtl/ldpc_dec.sv",
    "rtl/ldpc_input_ring.sv",
    "rtl/ldpc_load_funnel.sv",
    "rtl/ldpc_output_buffer.sv",
    "rtl/ldpc_output_funnel.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/ldpc_rollback.sv",
    "rtl/ldpc_sequencer.sv",
    "rtl/ldpc_sram_1p.sv",
    "rtl/ldpc_sram_2p.sv",
    "rtl/ldpc_sync.sv",
    "rtl/ldpc_tap.sv",
    "rtl/ldpc_threshold_adapt.sv",
    "rtl/ldpc_variable_ring.sv",
    "rtl/ldpc_variable_update.sv",
    "rtl/ldpc_zone_sum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 13.3333,
      "target_ns": 13.3333
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_dec_tb",
    "files": [
      "tb/sram_defect_pkg.sv",
      "tb/ldpc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=classes",
      "+test=limits",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=framing",
      "+test=resets",
      "+test=axi",
      "+test=bist",
      "+test=bist_midframe",
      "+test=sram_defects"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ldpc_dec_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_clean_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VLSI Implementation of a High-Throughput Soft-Bit-Flipping Decoder for Geometric LDPC Codes"
    ]
  }
}
