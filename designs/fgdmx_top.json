{
  "top": "fgdmx_top",
  "files": [
    "rtl/fgdmx_sync_bit.sv",
    "rtl/fgdmx_reset_sync.sv",
    "rtl/fgdmx_clock_gate.sv",
    "rtl/fgdmx_ram_calendar.sv",
    "rtl/fgdmx_ram_context.sv",
    "rtl/fgdmx_ram_slot.sv",
    "rtl/fgdmx_ram_pacer.sv",
    "rtl/fgdmx_ring_node.sv",
    "rtl/fgdmx_aligner.sv",
    "rtl/fgdmx_calendar.sv",
    "rtl/fgdmx_packer.sv",
    "rtl/fgdmx_slot_store.sv",
    "rtl/fgdmx_justify.sv",
    "rtl/fgdmx_port_regs.sv",
    "rtl/fgdmx_port.sv",
    "rtl/fgdmx_ring_head.sv",
    "rtl/fgdmx_pacer.sv",
    "rtl/fgdmx_merge.sv",
    "rtl/fgdmx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.1448, "target_ns": 1.1448},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fgdmx_tb",
    "files": ["tb/fgdmx_model.sv", "tb/fgdmx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle+idle_credit",
      "+test=pages+swap",
      "+test=core_reset",
      "+test=ring_reset+short_reset+ring_drop",
      "+test=lock",
      "+test=credit+fast_client",
      "+test=backpressure",
      "+test=calendars",
      "+test=random",
      "+test=contexts+grant_read",
      "+test=ring_pass"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/fgdmx_model.sv",
  "macros": ["fgdmx_port", "fakeram7_256x32", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/fgdmx_top/config.mk", "sdc": ["constraints/fgdmx_top.func.sdc"]},
  "goal": {"figure": "bench_line_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
