{
  "top": "hillock_srs",
  "files": [
    "rtl/srs_pkg.sv",
    "rtl/hillock_srs.sv",
    "rtl/srs_ahb_bridge.sv",
    "rtl/srs_bist_ctrl.sv",
    "rtl/srs_clock_gate.sv",
    "rtl/srs_clock_mux.sv",
    "rtl/srs_csr.sv",
    "rtl/srs_dispatch.sv",
    "rtl/srs_egress.sv",
    "rtl/srs_flow_bank.sv",
    "rtl/srs_flow_table.sv",
    "rtl/srs_ingress.sv",
    "rtl/srs_march.sv",
    "rtl/srs_partition.sv",
    "rtl/srs_port.sv",
    "rtl/srs_quantizer.sv",
    "rtl/srs_ram_256x64.sv",
    "rtl/srs_regfile_128x64.sv",
    "rtl/srs_reset_sync.sv",
    "rtl/srs_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "scan_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hillock_srs_tb",
    "files": [
      "model/srs_ref_model.sv",
      "tb/hillock_srs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=incast",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=bist",
      "+test=dequeue",
      "+test=rank",
      "+test=regs,revision",
      "+test=decrement",
      "+test=long,credit_stall",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srs_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "srs_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hillock_srs_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
