{
  "top": "kyle_rnc",
  "files": [
    "build/kyle_rnc_1_3/src/rtl/rnc_sync.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_rstsync.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_clkgate.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_sram.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_apb.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_cdc.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_twiddle.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_lane.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_fft.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_bins.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_update.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_engine.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_frontend.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_outfilt.v",
    "build/kyle_rnc_1_3/src/rtl/rnc_seq.v",
    "build/kyle_rnc_1_3/src/rtl/kyle_rnc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kyle_rnc_tb",
    "files": [
      "build/kyle_rnc_1_3/src/tb/rnc_tb_pkg.sv",
      "build/kyle_rnc_1_3/src/tb/kyle_rnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/kyle_rnc_1_3/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/kyle_rnc_1_3/src/tests/cases",
      "+test=registers +cases=build/kyle_rnc_1_3/src/tests/cases",
      "+test=settings +cases=build/kyle_rnc_1_3/src/tests/cases",
      "+test=startup +sram_fill=random +sram_seed=5 +cases=build/kyle_rnc_1_3/src/tests/cases",
      "+test=resets +sram_fill=random +sram_seed=9 +cases=build/kyle_rnc_1_3/src/tests/cases",
      "+test=spacing +cases=build/kyle_rnc_1_3/src/tests/cases",
      "+test=mute +cases=build/kyle_rnc_1_3/src/tests/cases",
      "+test=mute_commit +cases=build/kyle_rnc_1_3/src/tests/cases",
      "+test=unmute +cases=build/kyle_rnc_1_3/src/tests/cases",
      "+test=unmute_cases +cases=build/kyle_rnc_1_3/src/tests/cases",
      "+test=unmute_resets +cases=build/kyle_rnc_1_3/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/kyle_rnc_1_3/src/model/rnc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
