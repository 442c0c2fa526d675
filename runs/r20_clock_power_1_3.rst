r20: where the clock power of release 1.3 goes
===============================================

Release 1.3 was rebuilt from a clean clone of ``5af1419`` at its pinned
thread counts (``make route``: 1.2 at 7 threads, checked against
``eco/release_1_2.sha256``, then the ECO at 8). Its final DEF has the
SHA-256 of ``eco/release_1_3.sha256`` (``7359bea8...``), so it is the
layout that r18a signed off. The breakdown below takes sign-off's power
run of r18a (instance table, clock group, workload activity and tt
parasitics) with that DEF, through ``make clock_power``
(``scripts/clock_power.py``). This is the "before" of release 1.4.

Clock power by level
--------------------

Sign-off counts 29.99 mW in 1,679 clock cells at the workload (tt). The
switching power of each cell's output net is split by the wire and pin
capacitance of that net.

=========================  =====  ========  =====  =========  ========
Level                      Cells  Internal  Wire   Sink pins  Total mW
=========================  =====  ========  =====  =========  ========
trunk                      1      0.02      0.11   0.03       0.16
quadrant drivers           10     0.19      0.91   0.13       1.23
branch drivers             50     0.94      2.08   0.13       3.14
ungated tap roots          40     0.36      0.05   0.05       0.45
delay cells                167    0.73      0.31   0.19       1.23
``apb_pclk`` plan          3      0.03      0.04   0.00       0.07
gates and gate copies      48     0.20      0.01   0.02       0.22
builder, inner buffers     312    2.90      3.09   1.50       7.50
builder, leaf buffers      1047   8.75      2.88   4.35       15.98
=========================  =====  ========  =====  =========  ========

By cell: 1,252 ``clkbuf_16`` take 26.96 mW, every other size together
3.03 mW. A ``clkbuf_16`` averaged 10.0 uW of internal power against 4.6 uW
for a ``clkbuf_8`` and 3.3 uW for a ``clkbuf_4``, whatever it drove: the
builder took ``clkbuf_16`` for nearly every cell, and a leaf of ten
registers on 50 fF does not need it.

By gating: 2,653 ``core_clk`` sinks (the 30 SRAM clock pins among them)
hang from ungated roots. The lane gate's 4,140 registers were enabled in
10.2% of the workload's cycles (1.73 mW of tree below its 21 copies), the
output filter gate's 5,154 in 42.7% (7.69 mW below 27 copies). The cells
above the gates and on the ungated roots take 20.56 mW.

Ungated registers that hold their value, by the share of cycles in which
their output changed:

======================  =====  ============  ================
Module                  Flops  Mean change   Under 1% of cycles
======================  =====  ============  ================
``u_engine``            541    2.1%          275
``u_frontend``          442    0.45%         435
``u_outfilt``           348    7.6%          204
``u_engine.u_bins``     201    0.13%         193
``u_seq``               188    0.17%         182
SRAM wrappers (15)      990    0.1% to 3.5%  523
``u_cdc``               40     0.29%         37
======================  =====  ============  ================

The front end's sample and frame registers load once a frame, and the
SRAM wrappers' capture registers once a read. Both sit behind modules
whose ports may change (the top, ``rnc_frontend``), so release 1.4 puts
them behind gates. ``u_engine.u_bins`` and ``u_seq`` hold too, but each in
groups with different enables of a few dozen registers.

Worst paths read with plain latency
-----------------------------------

``make worst_paths`` on the same layout (func, ss, extracted) gives the
ten paths of the closure report with the same slacks (+0.415 ns worst;
sign-off +0.416 ns). Plain latency is the clock network delay timed with
the derates at 1.0; the derate is what the late 1.05 and early 0.95 charge
on the part of the two clock paths below their common pin, less the CRPR
credit.

==  ======  ===============  ===============  ==========  ========  ======
#   Slack   Launch           Capture          Common pin  Derate    CRPR
            derated / plain  derated / plain              unshared  credit
==  ======  ===============  ===============  ==========  ========  ======
1   +0.415  4.209 / 4.009    3.774 / 3.972    ``QMW0``    0.252     0.147
2   +0.474  4.209 / 4.009    3.739 / 3.936    ``QMW0``    0.250     0.147
3   +0.497  4.209 / 4.009    3.739 / 3.936    ``QMW0``    0.250     0.147
4   +0.525  4.209 / 4.009    3.751 / 3.949    ``QMW0``    0.251     0.147
5   +0.530  4.209 / 4.009    3.740 / 3.937    ``QMW0``    0.250     0.147
6   +0.534  4.209 / 4.009    3.740 / 3.937    ``QMW0``    0.250     0.147
7   +0.541  4.311 / 4.106    3.863 / 4.066    ``T0``      0.347     0.062
8   +0.550  4.209 / 4.009    3.739 / 3.936    ``QMW0``    0.250     0.147
9   +0.560  4.258 / 4.055    2.002 / 2.107    ``T0``      0.246     0.062
10  +0.565  4.209 / 4.009    3.739 / 3.936    ``QMW0``    0.250     0.147
==  ======  ===============  ===============  ==========  ========  ======

Paths 1 to 6, 8 and 10 run from ``u_engine.op_code_line[3][0]`` (ungated
root at tap C2B1g) to lane 2's multiplier inputs (lane gate copies at
C2B1d and C2B1e). Their real skew is 36 to 73 ps; what the clock costs
them is the derate on 2.5 ns of tree below the quadrant driver ``QMW0``,
about 0.25 ns. Path 7 runs between two lane registers behind copies at
different taps of the north half, whose paths part at ``T0``. Path 9 is a
gate enable, captured at the copy itself. The 0.45 ns that the 1.2 and
1.3 records read as a launch after capture was the derate.

Sharing more of the tree: if the engine's control registers hung from the
lane's branch driver (``BC2B1d``), paths 1 to 6, 8 and 10 would save 50 to
53 ps of derate, and 50 to 55 ps from the gate copy itself; path 1 would
reach about +0.47 ns. Paths 7 and 9 would save 91 ps from a common
quadrant driver and 146 to 149 ps from a common tap. No change was made
for it in 1.4.

Not run: the breakdown uses r18a's power run, not a new sign-off power run
on the rebuild; the two layouts are equal by SHA-256.
