{
  "top": "fecd",
  "files": [
    "rtl/fecd_sync.sv",
    "rtl/fecd_clock_gate.sv",
    "rtl/fecd_gf_log.sv",
    "rtl/fecd_pos_syn.sv",
    "rtl/fecd_bdd.sv",
    "rtl/fecd_eed_dec.sv",
    "rtl/fecd_pair_merge.sv",
    "rtl/fecd_pair_tree.sv",
    "rtl/fecd_row_pair.sv",
    "rtl/fecd_row_syn.sv",
    "rtl/fecd_col_unit.sv",
    "rtl/fecd_entry.sv",
    "rtl/fecd_commit.sv",
    "rtl/fecd_sched.sv",
    "rtl/fecd_lane.sv",
    "rtl/fecd_eed.sv",
    "rtl/fecd_set_upd.sv",
    "rtl/fecd_hd_upd.sv",
    "rtl/fecd_out.sv",
    "rtl/fecd_regs.sv",
    "rtl/fecd_ram_hd.sv",
    "rtl/fecd_ram_set.sv",
    "rtl/fecd.sv",
    "rtl/models/fakeram_256x128.v",
    "rtl/models/fakeregfile_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "fecd_tb",
    "files": ["tb/fecd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=high_noise",
      "+test=retry",
      "+test=dr3_race",
      "+test=dr8_deltas",
      "+test=drop_burst",
      "+test=framing",
      "+test=last_record",
      "+test=retry_flush",
      "+test=apb",
      "+test=apb_reset +case=clean",
      "+test=core_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/fecd_func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
