{
  "top": "fmc_top",
  "files": [
    "rtl/common/fmc_sync.sv",
    "rtl/common/fmc_reset_sync.sv",
    "rtl/common/fmc_clock_gate.sv",
    "rtl/common/fmc_sram_256x128.sv",
    "rtl/common/fmc_sram_64x28.sv",
    "rtl/common/fmc_sram_128x64.sv",
    "rtl/common/fmc_sram_64x256.sv",
    "rtl/common/fmc_collar.sv",
    "rtl/common/fmc_march.sv",
    "rtl/bank/fmc_bank_in.sv",
    "rtl/bank/fmc_tag.sv",
    "rtl/bank/fmc_data.sv",
    "rtl/bank/fmc_fill.sv",
    "rtl/bank/fmc_mshr.sv",
    "rtl/bank/fmc_bank_rsp.sv",
    "rtl/bank/fmc_bank_rr.sv",
    "rtl/bank/fmc_sd_walk.sv",
    "rtl/bank/fmc_bank.sv",
    "rtl/top/fmc_host_in.sv",
    "rtl/top/fmc_xlate.sv",
    "rtl/top/fmc_wdb.sv",
    "rtl/top/fmc_dist.sv",
    "rtl/top/fmc_merge.sv",
    "rtl/top/fmc_rarb.sv",
    "rtl/top/fmc_shootdown.sv",
    "rtl/top/fmc_apb.sv",
    "rtl/top/fmc_bist_ctrl.sv",
    "rtl/top/fmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fmc_tb",
    "files": [
      "tb/fmc_tb_pkg.sv",
      "tb/fmc_tb_host.sv",
      "tb/fmc_tb_fabric.sv",
      "tb/fmc_tb_walker.sv",
      "tb/fmc_tb_shootdown.sv",
      "tb/fmc_tb_apb.sv",
      "tb/fmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=hits+xlate+answer_share",
      "+test=misses",
      "+test=collide+wdb_full",
      "+test=shootdown",
      "+test=reset_core+reset_apb",
      "+test=bist",
      "+test=bist_fault +fmc_sram_fault=u_data.g_ram[1].u_sram",
      "+test=bist_fault_top +fmc_sram_fault=u_wdb.u_sram",
      "+test=workload",
      "+test=line_victim+set_flood",
      "+test=alias_order+walk_shootdown+page_victim+replay_shootdown",
      "+test=bist_capture +fmc_sram_fault=u_bank1."
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/fmc_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fmc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/fmc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
