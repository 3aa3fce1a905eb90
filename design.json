{
  "top": "vpu",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/vpu_sync.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_sram_128x64.sv",
    "rtl/vpu_clock_reset.sv",
    "rtl/vpu_csr.sv",
    "rtl/vpu_lookup.sv",
    "rtl/vpu_bank.sv",
    "rtl/vpu_queue.sv",
    "rtl/vpu_validate.sv",
    "rtl/vpu_train.sv",
    "rtl/vpu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "vpu_tb",
    "files": ["tb/vpu_tb_pkg.sv", "tb/vpu_tb_core.sv", "tb/vpu_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=rules",
      "+test=review",
      "+test=reset",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=model_vectors",
      "+test=sustained +seed=10",
      "+test=sustained +seed=11",
      "+test=sustained +seed=19"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vpu_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
