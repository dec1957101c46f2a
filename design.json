{
  "top": "lilac_frm",
  "files": [
    "rtl/frm_pkg.sv",
    "rtl/frm_sync.sv",
    "rtl/frm_reset_sync.sv",
    "rtl/frm_clock_gate.sv",
    "rtl/frm_table_ram.sv",
    "rtl/frm_buffer_ram.sv",
    "rtl/frm_descriptor_ram.sv",
    "rtl/frm_rx_lane.sv",
    "rtl/frm_lane_aligner.sv",
    "rtl/frm_unpacker.sv",
    "rtl/frm_classifier.sv",
    "rtl/frm_flit_buffer.sv",
    "rtl/frm_credit_return.sv",
    "rtl/frm_credit_count.sv",
    "rtl/frm_lookup.sv",
    "rtl/frm_widen.sv",
    "rtl/frm_strip.sv",
    "rtl/frm_repack.sv",
    "rtl/frm_xbar_in.sv",
    "rtl/frm_xbar_out.sv",
    "rtl/frm_tx_lane.sv",
    "rtl/frm_reg_bridge.sv",
    "rtl/frm_registers.sv",
    "rtl/lilac_frm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_a_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_b_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_b_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lilac_frm_tb",
    "files": [
      "tb/*.sv",
      "rtl/macros/*.v",
      "tb/models/*.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=rx_a_reset",
      "+test=rx_b_reset",
      "+test=mgmt_reset",
      "+test=table_writes",
      "+test=directed",
      "+test=counterexamples",
      "+test=xbi_ready_low,align_error,lane_reset_phase",
      "+test=filler_credit,tx_poison"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frm_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lilac_frm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fwd_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
