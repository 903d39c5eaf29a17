{
  "top": "maardu_ecmp",
  "files": [
    "rtl/ecmp_clock_gate.sv",
    "rtl/ecmp_sram_member.sv",
    "rtl/ecmp_sram_group.sv",
    "rtl/ecmp_reset_tree.sv",
    "rtl/ecmp_register_file.sv",
    "rtl/ecmp_config_engine.sv",
    "rtl/ecmp_locator_compare.sv",
    "rtl/ecmp_locator_match.sv",
    "rtl/ecmp_header_decode.sv",
    "rtl/ecmp_destination_shift.sv",
    "rtl/ecmp_inner_select.sv",
    "rtl/ecmp_key_build.sv",
    "rtl/ecmp_crc32.sv",
    "rtl/ecmp_carry_save_level.sv",
    "rtl/ecmp_booth_recode.sv",
    "rtl/ecmp_member_index.sv",
    "rtl/ecmp_lane.sv",
    "rtl/ecmp_member_resolve.sv",
    "rtl/ecmp_group_copy.sv",
    "rtl/ecmp_bank_group.sv",
    "rtl/ecmp_crossbar.sv",
    "rtl/ecmp_result_register.sv",
    "rtl/maardu_ecmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "maardu_ecmp_tb",
    "files": [
      "tb/ecmp_model_pkg.sv",
      "tb/ecmp_driver_pkg.sv",
      "tb/ecmp_bench.sv",
      "tb/maardu_ecmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=configuration",
      "+test=small_group",
      "+test=registers",
      "+test=parse",
      "+test=errors",
      "+test=reset",
      "+test=reset +seed=2 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ecmp_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
