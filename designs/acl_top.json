{
  "top": "acl_top",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_clock_gate.sv",
    "rtl/acl_sync.sv",
    "rtl/acl_sram.sv",
    "rtl/acl_secded_dec.sv",
    "rtl/acl_part_root_gate.sv",
    "rtl/acl_part_stage_a.sv",
    "rtl/acl_part_syndrome.sv",
    "rtl/acl_part_read.sv",
    "rtl/acl_part_correct.sv",
    "rtl/acl_part_compare.sv",
    "rtl/acl_part_spine.sv",
    "rtl/acl_part_alloc.sv",
    "rtl/acl_part.sv",
    "rtl/acl_secded_enc.sv",
    "rtl/acl_reset_sync.sv",
    "rtl/acl_reset_stage.sv",
    "rtl/acl_key_input.sv",
    "rtl/acl_turn.sv",
    "rtl/acl_result.sv",
    "rtl/acl_epoch.sv",
    "rtl/acl_reg_port.sv",
    "rtl/acl_hub.sv",
    "rtl/acl_spine_stage.sv",
    "rtl/acl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "acl_tb",
    "files": [
      "tb/acl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=update",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=min_reset",
      "+test=review",
      "+test=splits",
      "+test=fold_alloc",
      "+test=fields",
      "+test=result_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram_256x128",
    "acl_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acl_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_slots_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
