{
  "top": "tsa",
  "files": [
    "rtl/tsa_reset_sync.sv",
    "rtl/tsa_sync.sv",
    "rtl/tsa_icg.sv",
    "rtl/tsa_sram_64x256.sv",
    "rtl/tsa_sram_256x64.sv",
    "rtl/tsa_find_first.sv",
    "rtl/tsa_init.sv",
    "rtl/tsa_demand.sv",
    "rtl/tsa_req_table.sv",
    "rtl/tsa_scanner.sv",
    "rtl/tsa_slot_search.sv",
    "rtl/tsa_walker.sv",
    "rtl/tsa_alloc_ctrl.sv",
    "rtl/tsa_sweep.sv",
    "rtl/tsa_allocator.sv",
    "rtl/tsa_commit.sv",
    "rtl/tsa_readout.sv",
    "build/1.7/rtl/tsa_csr_cdc.sv",
    "rtl/tsa_csr.sv",
    "rtl/tsa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "csr_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "csr_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tsa_tb",
    "files": ["model/tsa_model.sv", "tb/tsa_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lower +seed=1",
      "+test=mixed +seed=1",
      "+test=resets +seed=1",
      "+test=oversub +seed=1",
      "+test=release +seed=1",
      "+test=commit +seed=1",
      "+test=backpressure +seed=1",
      "+test=review +seed=1",
      "+test=review +seed=2",
      "+test=sweep +seed=1",
      "+test=swaps +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tsa_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
