{
  "top": "pob_top",
  "files": ["rtl/common/pob_pkg.sv", "rtl/common/pob_[!p]*.sv", "rtl/link/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 10, "target_ns": 10},
    {"port": "link0_rx_clk_0", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link0_rx_clk_1", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link0_rx_clk_2", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link0_rx_clk_3", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link1_rx_clk_0", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link1_rx_clk_1", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link1_rx_clk_2", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link1_rx_clk_3", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link2_rx_clk_0", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link2_rx_clk_1", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link2_rx_clk_2", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link2_rx_clk_3", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link3_rx_clk_0", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link3_rx_clk_1", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link3_rx_clk_2", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link3_rx_clk_3", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "link0_tx_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "link1_tx_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "link2_tx_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "link3_tx_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10}
  ],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "more_resets": [
    {"port": "reg_rst", "active": "high", "sync": true},
    {"port": "link0_rx_rst_0", "active": "high", "sync": true},
    {"port": "link0_rx_rst_1", "active": "high", "sync": true},
    {"port": "link0_rx_rst_2", "active": "high", "sync": true},
    {"port": "link0_rx_rst_3", "active": "high", "sync": true},
    {"port": "link1_rx_rst_0", "active": "high", "sync": true},
    {"port": "link1_rx_rst_1", "active": "high", "sync": true},
    {"port": "link1_rx_rst_2", "active": "high", "sync": true},
    {"port": "link1_rx_rst_3", "active": "high", "sync": true},
    {"port": "link2_rx_rst_0", "active": "high", "sync": true},
    {"port": "link2_rx_rst_1", "active": "high", "sync": true},
    {"port": "link2_rx_rst_2", "active": "high", "sync": true},
    {"port": "link2_rx_rst_3", "active": "high", "sync": true},
    {"port": "link3_rx_rst_0", "active": "high", "sync": true},
    {"port": "link3_rx_rst_1", "active": "high", "sync": true},
    {"port": "link3_rx_rst_2", "active": "high", "sync": true},
    {"port": "link3_rx_rst_3", "active": "high", "sync": true},
    {"port": "link0_tx_rst", "active": "high", "sync": true},
    {"port": "link1_tx_rst", "active": "high", "sync": true},
    {"port": "link2_tx_rst", "active": "high", "sync": true},
    {"port": "link3_tx_rst", "active": "high", "sync": true}
  ],
  "bench": {
    "top": "pob_tb",
    "files": ["tb/pob_tb_base_pkg.sv", "tb/pob_tb_check_pkg.sv", "tb/pob_tb_partner.sv", "tb/pob_tb_fabric.sv", "tb/pob_tb_software.sv", "tb/pob_tb_tests.sv", "tb/pob_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=short_writes",
      "+test=reset_each",
      "+test=reset_min",
      "+test=link_abort",
      "+test=errors +fakeram7_256x34_bad_addr=200 +fakeram7_256x32_bad_low=402",
      "+test=wrap",
      "+test=release_mix",
      "+test=reads",
      "+test=registers",
      "+test=reset_core_alone,stale_fences,hold_count,held_behind_writes,latency_max,state_reads,read_overflow +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pob_ref.py",
  "macros": ["fakeram7_256x32", "fakeram7_256x34", "fakeregfile_128x64", "pob_link"],
  "platform": "asap7",
  "flow": {"config": "flow/pob_top/config.mk", "sdc": ["constraints/pob_top.func.sdc"]},
  "goal": {"figure": "bench_accepted_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
