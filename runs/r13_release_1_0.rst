r13: closure at RTL freeze and release 1.0
==========================================

Two whole runs judged the closure layout, each from a clean checkout with
an empty build folder, at 8 threads:

- r13a, ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` at ``09c7823``:
  ``SIGNOFF PASS``, 28 checks passed, and the figures went to
  ``runs/signoff.csv`` (committed as ``b185c04``). The checkout stood where
  no lock folder lay beside it, so ``lock`` had nothing to compare. Every
  own check passed but ``check_timing_models``, which failed on the hold
  figure of ``apb_paddr[3]`` (below), and its bad case, which then found
  that failure beside the planted ones. The run took 66 minutes.
- r13, ``make THREADS=8 signoff SIGNOFF_ARGS=--release`` at ``b185c04``,
  which runs the sign-off with the release bars, so that nothing may be
  open and its figures must match the record: ``SIGNOFF PASS``, 30 checks passed (``lock`` and ``record`` among them), ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not applicable. Every own check passed, and the whole target took 65 minutes. Then every own
  check ran, and ``make views`` wrote the hand-off views from the same
  build.

The flow was the same in both: ``final.def`` and ``final.v`` were byte for
byte those of the layout that the SRAM drivers and strips of r11 and the
slew bound of the tree gave (SHA-256 ``9acda0da...`` and ``b124939a...``).
Commit ``d36a50c`` changed check scripts only.

Report of r13, as printed::

    signoff 1.6d: kyle_rnc (block, sky130hd); logs in /var/cache/kyle_rnc/release2_build/signoff/kyle_rnc
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  bench        10 of 10 items passed, 77 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  antenna      1 of 1 items passed, 257 s
    PASS  crossings    6 of 6 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  grid         7 of 7 items passed, 326 s
    PASS  placement    4 of 4 items passed, 342 s
    PASS  macros       7 of 7 items passed, 562 s
    PASS  parasitics   3 of 3 items passed, 583 s
    PASS  electrical   19 of 19 items passed, 584 s
    PASS  slack        48 of 48 items passed, 588 s
    PASS  corners      12 of 12 items passed, 593 s
    PASS  power        4 of 4 items passed, 730 s
    PASS  gatesim      12 of 12 items passed, 814 s
    PASS  exceptions   3 of 3 items passed, 841 s
    PASS  constrained  19 of 19 items passed, 842 s
    PASS  clocks       16 of 16 items passed, 842 s
    PASS  sdc          23 of 23 items passed, 842 s
    PASS  ir           2 of 2 items passed, 891 s
    PASS  routing      6 of 6 items passed, 993 s
    PASS  mutants      2 of 2 items passed, 1114 s
    PASS  lvs          10 of 10 items passed, 1427 s
    PASS  rtl          7 of 7 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 2436 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kyle_rnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst paths
-----------

From ``make closure_report`` on the r13 build, in the layout tool's timer,
which read the worst setup slack at ss 1 ps from sign-off's and the worst
hold slack at ff equal to it.

=====  ==============  =======  ==========================================
Setup  Group           Slack    Startpoint, endpoint (ss, func)
=====  ==============  =======  ==========================================
1      output filter   +0.105   ``u_outfilt.wgt_din0[156]`` to
                                ``g_ref[4].part_hl[21]``
2      output filter   +0.109   ``wgt_din0[156]`` to ``part_hl[24]``
3      output filter   +0.179   ``wgt_din0[156]`` to ``part_hl[23]``
4      output filter   +0.192   ``wgt_din0[156]`` to ``part_hl[17]``
5      output filter   +0.202   ``wgt_din0[156]`` to ``part_hl[19]``
6      output filter   +0.202   ``wgt_din0[156]`` to ``part_hl[13]``
7      output filter   +0.211   ``wgt_din0[40]`` to ``g_ref[1].part_ll[17]``
8      lane MAC        +0.222   ``g_lane[1].u_lane.q_re[1]`` to
                                ``ri_high[22]``
9      lane MAC        +0.236   ``q_re[1]`` to ``ri_high[10]``
10     output filter   +0.239   ``wgt_din0[40]`` to ``part_ll[19]``
=====  ==============  =======  ==========================================

=====  ==============  =======  ==========================================
Hold   Group           Slack    Startpoint, endpoint (ff, func)
=====  ==============  =======  ==========================================
1      output filter   +0.051   ``u_outfilt.wgt_din0[154]`` to
                                ``wgt_din0[152]/SCD``
2      port            +0.064   ``smp_err3[2]`` to ``u_frontend.err_in[50]``
3      port            +0.070   ``apb_pwdata[17]`` to ``u_apb.dshift[1]``
4      port            +0.071   ``apb_pwdata[24]`` to ``u_apb.gshift[0]``
5      port            +0.073   ``apb_pwdata[30]`` to
                                ``u_cdc.payload_wdata[30]``
=====  ==============  =======  ==========================================

Worst slack of each group:

==============  ===========  ==========
Group           Setup, ss    Hold, ff
==============  ===========  ==========
SRAM read       +0.928       +4.903
SRAM write      +1.501       +0.225
port            +1.233       +0.064
crossing        +0.322       +0.168
APB             +8.414       +0.238
output filter   +0.105       +0.051
lane MAC        +0.222       +0.131
==============  ===========  ==========

Where the delay goes on the worst setup path, in ns: launch clock 6.120,
cells of the output filter's multiplier 7.967, wire 0.045, against the
next edge 9.433, a capture clock of 5.409, 0.347 of reconvergence credit,
0.283 of uncertainty and a setup time of 0.670. The weight register is on
the ungated tree and the partial-product register behind the output
filter's clock gate, which reaches it 0.711 ns earlier, so skew takes 0.36
ns net of the credit. The worst hold path is a scan path from one weight
register to the next, with 0.224 ns of cell delay against a capture clock
0.314 ns later. The port hold paths have only the input buffer and a short
wire (0.19 to 0.28 ns) against registers 0.2 ns after the mean arrival.

SRAM inputs
-----------

Worst slew at ss by pin class on the r13 build, against the flow's limit of
0.15 ns (r11 derives it):

=======  =====  ======  ===========================
Class    Pins   Worst   Pin
=======  =====  ======  ===========================
din0     480    0.128   ``u_his1.u_macro/din0[29]``
addr0    135    0.122   ``u_his0.u_macro/addr0[0]``
addr1    135    0.122   ``u_wgt3.u_macro/addr1[7]``
wmask0   60     0.121   ``u_his1.u_macro/wmask0[3]``
csb0     15     0.106   ``u_wgt4.u_macro/csb0``
csb1     15     0.086   ``u_his1.u_macro/csb1``
web0     15     0.115   ``u_wgt4.u_macro/web0``
=======  =====  ======  ===========================

Clock slew and the timing-model check
-------------------------------------

A CI run of the layout checks at ``a3ec213`` failed ``clocks``: one
register clock pin at 159 ps at tt, over 150. The tree builder had no slew
bound of its own; it now aims at 0.22 ns at ss on every sink (``7256354``),
and the worst register clock pin is 114 ps at tt.

r13a's ``check_timing_models`` failed on one port:

::

    FAIL inputs of apb_pclk ss hold apb_paddr[3]: model 4.1524 ns, flat 4.1411 ns,
        difference +0.0114 ns beyond 0.0096 ns

The model, written by the layout tool's timer, agreed with that timer's own
flat timing at the port within 3.4 ps, but the two timers differed by
14.7 ps on the flat netlist, where the check had allowed a constant 5 ps
measured on r10. The check now times every port flat in both timers and
allows the measured difference (``d36a50c``). It passes on r13, and its
planted bad models still fail on their three figures alone.

Before and after
----------------

=================================  ===============  ===============
Figure                             r10              r13
=================================  ===============  ===============
Setup slack, ss (sign-off)         +0.233 ns        +0.106 ns
Hold slack, ff (sign-off)          +0.060 ns        +0.052 ns
Worst SRAM input slew, ss          0.633 ns         0.128 ns
Worst register clock slew, tt      117 ps           114 ps
core_clk mean insertion, ss        5.374 ns         5.649 ns
core_clk skew, ss                  0.568 ns         0.529 ns
Reserved met4 tracks               868, over the    868, over the
                                   core             die's height
Abstract met4                      one obstruction  free on 3,797
                                                    stretches
Placed cells                       102,676          105,126
Cell area                          992,384 um2      1,001,533 um2
Power (workload, tt)               239.7 mW         238.6 mW
Die area                           9,310,630 um2    9,310,630 um2
CI on a clean clone                37 min           17 min 19 s
=================================  ===============  ===============

The setup slack fell by 0.13 ns. The SRAM drivers add a stage to the short
edge's paths, and the placement moved with the strips; the limiting path is
now in the output filter, where r10's was in a lane. Both stay positive with
5% OCV and 0.283 ns of uncertainty.

Timing models against flat timing at ss, from ``make check_timing_models``
(model and flat are the group's worst figure, in ns; every port passed its
own tolerance)::

    inputs of apb_pclk  setup   ss   0.1367   0.1366
    inputs of apb_pclk  hold    ss   5.0262   5.0268
    inputs of core_clk  setup   ss  -2.1598  -2.1593

Not checked
-----------

The notes of the report give what sign-off left out. SRAM paths, SRAM power
and IR drop are estimates on a typical-only view. The flow's own timing
report at the end of the route shows a reset-bypass path at -0.069 ns that
sign-off does not time in func mode: the flow times with ``scan_mode`` free,
so the bypass mux of the reset synchronizer stays open, while func holds it
at 0. The CI time was measured at ``a3ec213``, before the last flow changes,
on the same machine with no other run beside it.
