r10: the first whole sign-off run
=================================

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` at commit ``4aba930``:
the flow rebuilt the design from an empty build folder to GDS (7 min 20 s),
``signoff run signoff/kyle_rnc.toml -j 8 --record`` judged it, and the own
checks ran after it. The whole target took 72 minutes; the DRC deck ended
47 minutes into the sign-off run, LVS after 25.

Verdict
-------

``SIGNOFF PASS``: 29 checks passed; ``frozen``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge, and ``record`` wrote its figures to
``runs/signoff.csv``. The notes say what each check left out, and the
README's status repeats them.

Report, as printed (the first line's log folder shortened)::

    signoff 1.6d: kyle_rnc (block, sky130hd); logs in build/signoff/kyle_rnc
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
            note: the design has 68489 of the 170000 cells planned
    PASS  structure    7 of 7 items passed, 54 s
            note: latches that are listed: 1
            note: unread inputs that are listed: 2
    PASS  bench        10 of 10 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  crossings    6 of 6 items passed, 175 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  antenna      1 of 1 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 258 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
    PASS  placement    4 of 4 items passed, 269 s
    PASS  grid         7 of 7 items passed, 449 s
    PASS  macros       7 of 7 items passed, 492 s
    PASS  gatesim      12 of 12 items passed, 653 s
    PASS  parasitics   3 of 3 items passed, 664 s
    PASS  electrical   19 of 19 items passed, 666 s
            note: 330 listed macro pins are held to the SDC's limits in place of their own
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        48 of 48 items passed, 676 s
            note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    PASS  corners      12 of 12 items passed, 678 s
    PASS  power        4 of 4 items passed, 847 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  exceptions   3 of 3 items passed, 919 s
    PASS  routing      6 of 6 items passed, 920 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    PASS  constrained  19 of 19 items passed, 920 s
    PASS  clocks       16 of 16 items passed, 920 s
    PASS  sdc          23 of 23 items passed, 921 s
    PASS  ir           2 of 2 items passed, 1036 s
            note: static, with ideal supplies: VGND over its 50 pin shapes on met5; VPWR over its 49 pin shapes on met5
    PASS  mutants      2 of 2 items passed, 1098 s
            note: all: set aside by rule, without proof, and redrawn: 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 12 (all): rtl/rnc_sync.v:14: u_cdc.u_sync_events.stage2[3] inverted (Yosys's $aldff, pin Q, bit 3 of 4)
            note: survivor 15 (all): rtl/rnc_clkgate.v:9: u_engine.u_lane_gate.enable stuck at 1 at pin GATE of u_engine.u_lane_gate.u_gate
            note: survivor 31 (all): rtl/rnc_bins.v:136: u_engine.u_bins.head_time[1] stuck at 0 in 'head_time >= 6'd8', in the logic of u_engine.u_bins.head_correlate (Yosys's $ge, pin A, bit 1 of 6)
    PASS  lvs          10 of 10 items passed, 1488 s
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    PASS  rtl          7 of 7 items passed, 1594 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
            note: not a full proof: 1332 of 37425 compare points rest on 20000 random cycles (u_engine.g_lane[0].u_lane.ii_high[10], u_engine.g_lane[0].u_lane.ii_high[11], u_engine.g_lane[0].u_lane.ii_high[12] and 1329 more)
    PASS  drc          3 of 3 items passed, 2821 s
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_hop_cycles=19990 bench_speaker_latency=542 synth_cells=69557 die_area_um2=9.3106e+06 core_area_um2=9.0522e+06 cell_area_um2=9.9238e+05 wire_length_um=6.655e+06 power_mw=239.74 period_ns=9.433 setup_slack_ns=0.23269 hold_slack_ns=0.060064 timed_endpoints=71407 exceptions=10 excepted_endpoints=414 max_delays_ns=9.433
    SIGNOFF PASS kyle_rnc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Items behind the main figures, from ``report.json``::

    pass slew/func/ss_100C_1v60 : 0 pins over; worst u_sec0.u_macro/addr0[6] 0.6326 ns (at most 0.75)
    pass capacitance/func/ss_100C_1v60 : 0 pins over; worst u_wgt4.u_macro/dout0[29] 23.54 fF (at most 27.56)
    pass port_skew/func/ss_100C_1v60/core_clk : 0.15005 ns (at most 0.5), 0 of 279 port registers over
    pass port_skew/func/ss_100C_1v60/apb_pclk : 0.012444 ns (at most 0.6), 0 of 123 port registers over
    pass slew/func/tt_025C_1v80 : 116.59 ps (at most 150), u_engine.path_address[6]$_DFFE_PP_/CLK; 0 of 12098 pins over
    pass drop/VGND : 0.091722 % (at most 3), 1.65 mV at u_wgt2.u_macro (643.31, 1172.53)
    pass drop/VPWR : 0.095944 % (at most 3), 1.73 mV at u_pool2.u_macro (643.31, 2331.73)
    pass deck : ran 236 KLayout rules; markers in build/signoff/kyle_rnc/drc
    pass top/kyle_rnc : compared 561098 instances, 105391 nets and 372 ports
    pass all : 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
    pass control : 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    pass lines : 98.898 % (at least 90), 1526 of 1543 covered
    pass branches : 97.196 % (at least 90), 728 of 749 covered
    pass placement: placed_cells 102676, cell_area_um2 992384, macro_area_um2 4268077, utilisation_pct 58.83

Slack by corner (ns), both modes alike but for shift setup:

=========================  =========  ========
Corner                     Setup      Hold
=========================  =========  ========
ss_100C_1v60               +0.233     +0.369
tt_025C_1v80               +2.290     +0.129
ff_n40C_1v95               +2.901     +0.060
=========================  =========  ========

Own checks
----------

========================  ==================================================
Check                     Result
========================  ==================================================
``check_floorplan``       pass: 58.2% of a 3,474 x 2,606 um core at placement
``check_floorplan_bad``   fails on all five planted faults, as it must
``rules``                 pass: no signal wire on the 868 reserved met4
                          tracks, 424 clock trunks off li1 to met2, padding
                          kept by all 14,150 padded cells
``rules_bad``             fails on the three planted faults, as it must
``scan_check``            pass: 12 chains of 1,007 to 1,008 flops shifted
``scan_check_bad``        fails on the cut chain, as it must
``xprop``                 pass; ``xprop_bad`` fails without a reset
``clock_report``          core_clk skew 0.568 ns at ss, 0.215 at ff; mean
                          insertion 5.374 ns at ss
``equiv``                 **failed**: no answer within 600 s on one compare
                          point in a lane (``_4712_[16]``, 2,112 gates over
                          25 inputs and registers)
``equiv_bad``             difference found in 19 s, as it must
========================  ==================================================

The equivalence run then took the synthesis stages as hints (synthesis with
``-stages``, which leaves the netlist byte for byte as it was) and proved the
same final netlist equal to the RTL in 19 s. The flow rebuilt with that
change gave the same ``final.def`` and ``final.v`` byte for byte (SHA-256
``8f1af143...`` and ``15512a3c...``) and a GDS of the same size merged from
that DEF, so the sign-off run above stands for it. With the hints,
``make equiv`` passed at 1,023 compare points in 20 s and ``make equiv_bad``
found its difference in 63 s.
