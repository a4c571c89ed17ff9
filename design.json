{
  "top": "jtb",
  "files": [
    "rtl/jtb_pkg.sv",
    "rtl/jtb_clock_gate.sv",
    "rtl/jtb_sync.sv",
    "rtl/jtb_reset_sync.sv",
    "rtl/jtb_stack_bank.sv",
    "rtl/jtb_tape_bank.sv",
    "rtl/jtb_patch_ram.sv",
    "rtl/jtb_in.sv",
    "rtl/jtb_depth.sv",
    "rtl/jtb_bracket_match.sv",
    "rtl/jtb_bracket.sv",
    "rtl/jtb_grammar.sv",
    "rtl/jtb_tape_buffer.sv",
    "rtl/jtb_tape_drain.sv",
    "rtl/jtb_tape_record.sv",
    "rtl/jtb_tape.sv",
    "rtl/jtb_router.sv",
    "rtl/jtb_regs_port.sv",
    "rtl/jtb_regs_core.sv",
    "rtl/jtb_regs.sv",
    "rtl/jtb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "jtb_tb",
    "files": ["tb/jtb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=pressure +seed=1",
      "+test=pressure +seed=2 +drain=2",
      "+test=pressure +seed=3 +drain=1",
      "+test=pressure +seed=6 +drain=1",
      "+test=errors",
      "+test=registers",
      "+test=resets",
      "+test=last_row",
      "+test=core_reset",
      "+test=bursts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jtb_model.py",
  "macros": ["fakeram7_128x64", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/jtb_func.sdc", "constraints/jtb_shift.sdc"]
  },
  "goal": {"figure": "bench_indexes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
