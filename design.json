{
  "top": "basecaller",
  "files": [
    "rtl/bc_clock_gate.sv",
    "rtl/bc_sram_256x32.sv",
    "rtl/bc_sram_64x256.sv",
    "rtl/bc_sram_256x128.sv",
    "rtl/bc_branch_metric.sv",
    "rtl/bc_acs_unit.sv",
    "rtl/bc_penalty_bank.sv",
    "rtl/bc_acs_array.sv",
    "rtl/bc_min_search.sv",
    "rtl/bc_acs_strobe_copy.sv",
    "rtl/bc_search_start_copy.sv",
    "rtl/bc_record_enable.sv",
    "rtl/bc_ingress.sv",
    "rtl/bc_p3_write_copy.sv",
    "rtl/bc_config.sv",
    "rtl/bc_metric_store.sv",
    "rtl/bc_survivor_store.sv",
    "rtl/bc_trace_start.sv",
    "rtl/bc_traceback.sv",
    "rtl/bc_egress.sv",
    "rtl/basecaller.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "basecaller_tb",
    "files": ["tb/basecaller_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.rec", "tests/cases/*.exp"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=errors",
      "+test=config +seed=3",
      "+test=match",
      "+test=spread",
      "+test=stalls +seed=5",
      "+test=bursts +seed=9",
      "+test=penalties +seed=4",
      "+test=reset +seed=7",
      "+test=random1 +seed=1",
      "+test=random2 +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/basecaller_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/basecaller.sdc"]},
  "goal": {"figure": "bench_new_pulses_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
