{
  "top": "lpm_pipe",
  "files": [
    "build/lp/src/rtl/lib/lpm_pkg.sv",
    "build/lp/src/rtl/lib/lpm_clock_gate.sv",
    "build/lp/src/rtl/lib/lpm_sram_128x64.sv",
    "build/lp/src/rtl/lib/lpm_sram_256x128.sv",
    "build/lp/src/rtl/lib/lpm_sram_256x64.sv",
    "build/lp/src/rtl/pipe/*.sv"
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
    "top": "lpm_tb",
    "files": [
      "build/lp/src/rtl/lib/lpm_reset_sync.sv",
      "build/lp/src/rtl/lib/lpm_regfile_128x64.sv",
      "build/lp/src/rtl/top/lpm_engine_pkg.sv",
      "build/lp/src/rtl/top/*.sv",
      "build/final/src/tb/lpm_tb_pkg.sv",
      "build/final/src/tb/lpm_bench_pkg.sv",
      "build/final/src/tb/lpm_final_pkg.sv",
      "build/final/src/tb/lpm_tb_if.sv",
      "build/final/src/tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors_final.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=levels +final=group_levels",
      "+test=vectors",
      "+test=resets +final=group_resets",
      "+test=axi",
      "+test=updates +final=rewrites",
      "+test=review +final=sizes",
      "+test=chunks",
      "+test=tenants +final=spread",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "instance": "dut.u_pipe0"
  },
  "spec": "doc/interface.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lpm_pipe/lp/func.sdc"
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
