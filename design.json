{
  "top": "mcr",
  "files": [
    "rtl/mcr_pkg.sv",
    "rtl/mcr_sram_256x64.sv",
    "rtl/mcr_sram_256x128.sv",
    "rtl/mcr_sram_64x256.sv",
    "rtl/mcr_clock_gate.sv",
    "rtl/mcr_sync.sv",
    "rtl/mcr_reset_sync.sv",
    "rtl/mcr_ingress.sv",
    "rtl/mcr_decap.sv",
    "rtl/mcr_punt.sv",
    "rtl/mcr_group_table.sv",
    "rtl/mcr_walker.sv",
    "rtl/mcr_node_memory.sv",
    "rtl/mcr_header_store.sv",
    "rtl/mcr_template_table.sv",
    "rtl/mcr_vport_table.sv",
    "rtl/mcr_copy_builder.sv",
    "rtl/mcr_apb_regs.sv",
    "rtl/mcr_table_access.sv",
    "rtl/mcr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.893, "target_ns": 0.893},
    {"port": "apb_pclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mcr_tb",
    "files": ["tb/mcr_ref_pkg.sv", "tb/mcr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ingress +seed=2",
      "+test=latency +seed=3",
      "+test=parsing +seed=4",
      "+test=punt +seed=5",
      "+test=fence +seed=6",
      "+test=writes +seed=7",
      "+test=lists +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_apb +seed=10",
      "+test=reset_both +seed=11",
      "+test=members +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mcr_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/sdc/mcr_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
