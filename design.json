{
  "top": "jhansi_ppe",
  "files": [
    "rtl/jp_alu.sv",
    "rtl/jp_branch.sv",
    "rtl/jp_bstore_narrow.sv",
    "rtl/jp_bstore_wide.sv",
    "rtl/jp_cfg_port.sv",
    "rtl/jp_clock_gate.sv",
    "rtl/jp_core.sv",
    "rtl/jp_core_regs.sv",
    "rtl/jp_decode.sv",
    "rtl/jp_egress.sv",
    "rtl/jp_fetch.sv",
    "rtl/jp_ingress.sv",
    "rtl/jp_lsu.sv",
    "rtl/jp_map_if.sv",
    "rtl/jp_mbist.sv",
    "rtl/jp_muldiv.sv",
    "rtl/jp_operand.sv",
    "rtl/jp_predecode.sv",
    "rtl/jp_regfile.sv",
    "rtl/jp_reset_sync.sv",
    "rtl/jp_scheduler.sv",
    "rtl/jp_stack_ram.sv",
    "rtl/jp_sync.sv",
    "rtl/jp_sync_clear.sv",
    "rtl/jp_tap.sv",
    "rtl/jp_window_ram.sv",
    "rtl/jp_writeback.sv",
    "rtl/jhansi_ppe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tap_tck",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jhansi_ppe_tb",
    "files": [
      "tb/jhansi_ppe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=one_thread",
      "+test=idle",
      "+test=hazards",
      "+test=steered",
      "+test=random",
      "+test=resets",
      "+test=tap_mbist",
      "+test=gating",
      "+test=ingress_cut",
      "+test=reset_access",
      "+test=egress_order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/core.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clocks_func.sdc",
      "constraints/derates.sdc",
      "constraints/interfaces.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_instructions_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
