{
  "top": "mahimahi_lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/lsu_reset_sync.sv",
    "rtl/lsu_clock_mux.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_sram_tag.sv",
    "rtl/lsu_sram_data.sv",
    "rtl/lsu_sram_dirty.sv",
    "rtl/lsu_input_queue.sv",
    "rtl/lsu_coalescer.sv",
    "rtl/lsu_store_xbar.sv",
    "rtl/lsu_load_xbar.sv",
    "rtl/lsu_return.sv",
    "rtl/lsu_config.sv",
    "rtl/lsu_scoreboard.sv",
    "rtl/lsu_issue.sv",
    "rtl/lsu_tag_stage.sv",
    "rtl/lsu_data_bank.sv",
    "rtl/lsu_data_banks.sv",
    "rtl/lsu_dirty_tracker.sv",
    "rtl/lsu_store_miss_buffer.sv",
    "rtl/lsu_l2_link.sv",
    "rtl/lsu_miss_unit.sv",
    "rtl/mahimahi_lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9009, "target_ns": 0.9009},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "lsu_tb",
    "files": ["tb/lsu_ref_model.sv", "tb/lsu_l2_model.sv", "tb/lsu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=random +seed=3", "+test=reset_mid", "+test=hazards", "+test=corners",
                 "+test=case_fill_with_read", "+test=protocol"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lsu_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_rate", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
