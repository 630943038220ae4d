{
  "top": "huchen_channel",
  "files": [
    "rtl/common/*.v",
    "rtl/channel/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ch",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ch_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "huchen_ge_tb",
    "files": [
      "rtl/top/*.v",
      "tb/huchen_ge_tb_pkg.sv",
      "tb/huchen_ge_tb_channel.sv",
      "tb/huchen_ge_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=backpressure_long +seed=3",
      "+test=merge +seed=1",
      "+test=two_rows +seed=3",
      "+test=flag_rule +seed=1",
      "+test=flag_midbucket +seed=1",
      "+test=axi_apply +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_channel +seed=1",
      "+test=abort_wait +seed=1",
      "+test=reset_all +seed=5",
      "+test=reset_idle +seed=1",
      "+test=reset_twice +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/huchen_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/huchen_channel/config.mk",
    "sdc": [
      "constraints/huchen_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
