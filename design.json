{
  "top": "acton_mce",
  "files": [
    "rtl/acton_channels.sv",
    "rtl/acton_clock_gate.sv",
    "rtl/acton_ecc_decode.sv",
    "rtl/acton_ecc_encode.sv",
    "rtl/acton_link_port.sv",
    "rtl/acton_mce.sv",
    "rtl/acton_nic_port.sv",
    "rtl/acton_regs.sv",
    "rtl/acton_regs_core.sv",
    "rtl/acton_regs_fabric.sv",
    "rtl/acton_slot_store.sv",
    "rtl/acton_slot_table.sv",
    "rtl/acton_sram_256x128.sv",
    "rtl/acton_sram_256x34.sv",
    "rtl/acton_sram_256x64.sv",
    "rtl/acton_sram_64x28.sv",
    "rtl/acton_sram_port.sv",
    "rtl/acton_sync.sv",
    "rtl/acton_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "shift_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk3",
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "acton_mce_tb",
    "files": [
      "tb/acton_ahb_master.sv",
      "tb/acton_bench_pkg.sv",
      "tb/acton_host.sv",
      "tb/acton_mce_tb.sv",
      "tb/acton_nic.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=races",
      "+test=rings",
      "+test=overrun",
      "+test=held_delivery",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ecc",
      "+test=regs",
      "+test=tracker",
      "+test=shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/acton_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
