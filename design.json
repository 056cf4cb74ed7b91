{
  "top": "irc_combiner",
  "files": [
    "rtl/irc_axi_regs.sv",
    "rtl/irc_buffer_pair.sv",
    "rtl/irc_burst_buffer.sv",
    "rtl/irc_clock_gate.sv",
    "rtl/irc_combiner.sv",
    "rtl/irc_config_shadow.sv",
    "rtl/irc_multiplier.sv",
    "rtl/irc_reciprocal_seed.sv",
    "rtl/irc_regenerator.sv",
    "rtl/irc_reset_sync.sv",
    "rtl/irc_rls.sv",
    "rtl/irc_rls_bank.sv",
    "rtl/irc_rls_lane.sv",
    "rtl/irc_sequencer.sv",
    "rtl/irc_softbit_out.sv",
    "rtl/irc_sram.sv",
    "rtl/irc_st_filter.sv",
    "rtl/irc_status_flags.sv",
    "rtl/irc_training.sv",
    "rtl/irc_trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "axi_clk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irc_combiner_tb",
    "files": [
      "tb/irc_combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=w1c",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=strobe",
      "+test=overrun",
      "+test=streams",
      "+test=levels",
      "+test=tsc_change",
      "+test=decisions,overrun_residual,status_reset,clip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/irc/combiner.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/irc_combiner.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
