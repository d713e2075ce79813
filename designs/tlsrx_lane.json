{
  "top": "tlsrx_lane",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tlsrx_tb",
    "files": [
      "rtl/top/tlsrx_context_pkg.sv",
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
      "rtl/top/tlsrx_walker.sv",
      "tb/tlsrx_tb_ports.sv",
      "tb/tlsrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/*.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/tlsrx_lane.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}