{
  "top": "spinet_fft",
  "files": [
    "rtl/spinet_sync.sv",
    "rtl/spinet_reset_sync.sv",
    "rtl/spinet_clock_gate.sv",
    "rtl/spinet_sram.sv",
    "rtl/spinet_ahb.sv",
    "rtl/spinet_cdc.sv",
    "rtl/spinet_seq.sv",
    "rtl/spinet_addr.sv",
    "rtl/spinet_xbar.sv",
    "rtl/spinet_pack.sv",
    "rtl/spinet_unpack.sv",
    "rtl/spinet_fft_lane.sv",
    "rtl/spinet_ssm.sv",
    "rtl/spinet_mbist.sv",
    "rtl/spinet_fft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "spinet_fft_tb",
    "files": [
      "tb/spinet_fft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=stalls +seed=1",
      "+test=scaling",
      "+test=ahb",
      "+test=table",
      "+test=bist",
      "+test=bist_fault +sram_fault=bank5:1234:17:1",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=handshake"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spinet_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/spinet_fft.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_conv_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
