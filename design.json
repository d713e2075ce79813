{
  "top": "tlsrx",
  "files": [
    "rtl/top/tlsrx_context_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/tlsrx.sv",
    "rtl/top/tlsrx_ahb.sv",
    "rtl/top/tlsrx_bridge.sv",
    "rtl/top/tlsrx_combine.sv",
    "rtl/top/tlsrx_config.sv",
    "rtl/top/tlsrx_dispatch.sv",
    "rtl/top/tlsrx_egress.sv",
    "rtl/top/tlsrx_notice_apply.sv",
    "rtl/top/tlsrx_resync.sv",
    "rtl/top/tlsrx_segment.sv",
    "rtl/top/tlsrx_tracker.sv",
    "rtl/top/tlsrx_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tlsrx_tb",
    "files": [
      "tb/tlsrx_tb_ports.sv",
      "tb/tlsrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_lane",
      "+test=reorder",
      "+test=resync",
      "+test=rearm",
      "+test=tagfail",
      "+test=ahb",
      "+test=short_segments",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=tag_status"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/*.py",
  "macros": [
    "tlsrx_lane",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/tlsrx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_aes128_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}