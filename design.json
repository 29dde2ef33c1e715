{
  "top": "jamuna_vsm",
  "files": ["rtl/common/*.sv", "rtl/partition/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.451, "target_ns": 6.451},
    {"port": "clk_adc", "period_ns": 61.09, "target_ns": 61.09},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "jamuna_vsm_tb",
    "files": ["tb/jamuna_vsm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=strobe",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_ring",
      "+test=power",
      "+test=untracked",
      "+test=backpressure",
      "+test=bist +sram_fault_ns=300000 +sram64_coupling=c949 +sram48_stuck=c5",
      "+test=ring",
      "+test=restart",
      "+test=prn32"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "vsm_partition"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/jamuna_vsm.func.sdc"]},
  "goal": {"figure": "map_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
