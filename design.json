{
  "top": "kyle_rnc",
  "files": [
    "rtl/rnc_sync.v",
    "rtl/rnc_rstsync.v",
    "rtl/rnc_clkgate.v",
    "rtl/rnc_sram.v",
    "rtl/rnc_apb.v",
    "rtl/rnc_cdc.v",
    "rtl/rnc_twiddle.v",
    "rtl/rnc_lane.v",
    "rtl/rnc_fft.v",
    "rtl/rnc_bins.v",
    "rtl/rnc_update.v",
    "rtl/rnc_engine.v",
    "rtl/rnc_frontend.v",
    "rtl/rnc_outfilt.v",
    "rtl/rnc_seq.v",
    "rtl/kyle_rnc.v"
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
      "tb/rnc_tb_pkg.sv",
      "tb/kyle_rnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=settings",
      "+test=startup +sram_fill=random +sram_seed=5",
      "+test=resets +sram_fill=random +sram_seed=9",
      "+test=spacing",
      "+test=mute",
      "+test=mute_commit",
      "+test=unmute",
      "+test=unmute_cases",
      "+test=unmute_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rnc_model.py",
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
