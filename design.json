{
  "top": "warmouth_mtt",
  "files": [
    "rtl/mtt_pkg.sv",
    "rtl/mtt_sram_256x128.sv",
    "rtl/mtt_sram_256x64.sv",
    "rtl/mtt_clock_gate.sv",
    "rtl/mtt_sync.sv",
    "rtl/mtt_reset_sync.sv",
    "rtl/mtt_intake.sv",
    "rtl/mtt_desc_cache.sv",
    "rtl/mtt_region_check.sv",
    "rtl/mtt_segmenter.sv",
    "rtl/mtt_line_lookup.sv",
    "rtl/mtt_slot_table.sv",
    "rtl/mtt_host_read.sv",
    "rtl/mtt_line_store.sv",
    "rtl/mtt_splitter.sv",
    "rtl/mtt_ahb_regs.sv",
    "rtl/mtt_cdc.sv",
    "rtl/mtt_counters.sv",
    "rtl/warmouth_mtt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "warmouth_mtt_tb",
    "files": [
      "tb/mtt_tb_pkg.sv",
      "tb/warmouth_mtt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=collide +seed=2",
      "+test=faults +seed=3",
      "+test=invalidate +seed=4",
      "+test=registers +seed=5",
      "+test=reset_core +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_fabric +seed=7",
      "+test=reset_both +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=stalls +seed=9",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtt_model/walker.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Algorithm for micropipeline buffer control"
    ]
  }
}