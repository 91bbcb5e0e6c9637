{
  "top": "tarweed_rf",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/regfile_macro.v",
    "rtl/rf_write_stage.v",
    "rtl/rf_column_write.v",
    "rtl/rf_bank_read.v",
    "rtl/rf_scalar_broadcast.v",
    "rtl/rf_crossbar.v",
    "rtl/rf_collector.v",
    "rtl/rf_operand_reg.v",
    "rtl/rf_column.v",
    "rtl/rf_arbiter.v",
    "rtl/rf_issue_stage.v",
    "rtl/rf_base_table.v",
    "rtl/rf_conflict_counters.v",
    "rtl/rf_scalar_read.v",
    "rtl/rf_uniform_alu.v",
    "rtl/rf_scalar_file.v",
    "rtl/rf_scalar_writeback.v",
    "rtl/rf_operand_order.v",
    "rtl/rf_ring_node.v",
    "rtl/rf_ring_access.v",
    "rtl/tarweed_rf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tarweed_rf_tb",
    "files": ["sim/fakeregfile_128x64.v", "model/tarweed_rf_model.sv", "tb/tarweed_rf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=bank", "+test=scalar", "+test=forward", "+test=ring",
                 "+test=core_reset", "+test=ring_reset", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=range", "+test=stress +seed=3", "+test=reset_phase"]
  },
  "spec": "doc/interface.rst",
  "model": "model/tarweed_rf_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Survey of Techniques for Architecting and Managing GPU Register File"]}
}
