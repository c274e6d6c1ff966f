{
  "top": "chiavari_mrc",
  "files": [
    "rtl/mrc_pkg.sv",
    "rtl/ihp/mrc_clock_gate.sv",
    "rtl/mrc_carry_level.sv",
    "rtl/mrc_carry_pairs.sv",
    "rtl/mrc_carry_out.sv",
    "rtl/mrc_adder.sv",
    "rtl/mrc_register.sv",
    "rtl/mrc_bank_gate.sv",
    "rtl/mrc_axis_in.sv",
    "rtl/mrc_config.sv",
    "rtl/mrc_correlator.sv",
    "rtl/mrc_history.sv",
    "rtl/mrc_derotator.sv",
    "rtl/mrc_combiner.sv",
    "rtl/mrc_demapper.sv",
    "rtl/mrc_lms.sv",
    "rtl/mrc_axis_out.sv",
    "rtl/chiavari_mrc.sv"
  ],
  "inc": [],
  "defines": {
    "MRC_SYM_CYCLES": 6
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.464,
      "target_ns": 5.464
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chiavari_mrc_tb",
    "files": [
      "tb/chiavari_mrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "defines": {
      "MRC_SYM_CYCLES": 6
    },
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=qpsk +out_stall=30 +seed=1",
      "+test=qam16 +in_gap=30 +in_spacing=8 +seed=2",
      "+test=qam64 +in_gap=25 +out_stall=25 +seed=3",
      "+test=timing +in_gap=20 +out_stall=20 +seed=4",
      "+test=framing +in_gap=20 +out_stall=20 +seed=5",
      "+test=idle_drop +in_gap=15 +out_stall=15 +seed=6",
      "+test=reset +in_gap=20 +out_stall=20 +seed=7",
      "+test=reset +out_stall=30 +seed=8",
      "+test=signals +out_stall=20 +seed=9",
      "+test=persist +in_gap=20 +seed=10",
      "+test=pattern_worst +out_stall=10 +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrc_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mrc_ihp.mk",
    "sdc": [
      "sdc/mrc_ihp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ksym",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
