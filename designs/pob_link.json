{
  "top": "pob_link",
  "files": ["rtl/common/pob_pkg.sv", "rtl/common/pob_[!p]*.sv", "rtl/link/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "rx_clk_0", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "rx_clk_1", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "rx_clk_2", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "rx_clk_3", "period_ns": 1.9994, "target_ns": 1.9994},
    {"port": "tx_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "scan_clk", "period_ns": 1.176, "target_ns": 10}
  ],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "more_resets": [
    {"port": "rx_rst_0", "active": "high", "sync": true},
    {"port": "rx_rst_1", "active": "high", "sync": true},
    {"port": "rx_rst_2", "active": "high", "sync": true},
    {"port": "rx_rst_3", "active": "high", "sync": true},
    {"port": "tx_rst", "active": "high", "sync": true}
  ],
  "bench": {
    "top": "pob_tb",
    "files": ["rtl/top/*.sv", "tb/pob_tb_base_pkg.sv", "tb/pob_tb_check_pkg.sv", "tb/pob_tb_partner.sv", "tb/pob_tb_fabric.sv", "tb/pob_tb_software.sv", "tb/pob_tb_tests.sv", "tb/pob_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_link0",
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
  "macros": ["fakeram7_256x32", "fakeram7_256x34", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pob_link/config.mk", "sdc": ["constraints/pob_link.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
