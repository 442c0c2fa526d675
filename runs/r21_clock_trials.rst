r21: clock power and tree trials of release 1.4
=================================================

All four builds ran on the 1.3 RTL folded into ``rtl/`` (r21a) or with the
clock gates of 1.4 added, from synthesis to the extracted final layout at
8 threads, except where a line says otherwise. Clock figures are from
``make clock_report`` (all sinks with the SRAM clock pins, extracted);
power from sign-off's power check on the workload (tt).

r21a: the 1.2 flow unchanged
----------------------------

The flow of 1.2 and 1.3 on the folded 1.3 RTL, to show what the new base
layers start from. Setup +0.408 ns at ss, hold +0.096 ns at ff (func,
extracted), shift +15.461 / +0.043 ns. ``core_clk`` at ss: mean 3.920 ns,
skew 0.317 ns; ff 1.432 / 0.136 ns; 133 ps of clock slew at tt. The setup
figure is 8 ps under 1.3's +0.416 ns, so the flow's repair on global and
routed wires now aims at +0.45 ns.

r21b: each builder cell sized to its own load
---------------------------------------------

The builder's cells, the ungated roots and the planned branch drivers each
took the smallest size that held 0.22 ns of slew at its loads on the
placement estimate, with the front end's gates and the new spare plan. On
the routed layout the tree came apart::

    core_clk   ss   11962   3.626   3.925   4.145   0.519   0.260
    core_clk   tt   11962   2.026   2.175   2.333   0.307   0.158
    apb_pclk   ss     194   3.943   4.044   4.151   0.209   0.278

Setup fell to +0.112 ns: the worst paths ran inside the output filter
between registers whose plain latencies differed by 0.18 to 0.27 ns.
Cells of one level that the builder had balanced with one size got
``clkbuf_2`` on a light leaf and ``clkbuf_8`` on a heavy one. Fix: one size
a level under each root, 0.18 ns on the placement estimate, and the
``apb_pclk`` tree and the branch drivers left at their planned size.

r21c: sizes by level, bank gates
--------------------------------

Sizes by level, the latest branch given full-size cells back, and the
bank gates added. In the first attempt each bank gate was copied to the
taps of its registers, and the SRAM clock pins went to the nearest copy:
one copy that served a pin in the gap took four ``clkbuf_16`` stages to
reach it and came 0.5 ns after every other branch (4.281 ns on global
routes against 3.69 ns). The run was stopped at the tree, and each SRAM
clock pin behind a gate got its own copy beside the pin. Then:

=============================  ===================  =====================
Figure                         r21c                 Target
=============================  ===================  =====================
setup at ss / hold at ff       +0.452 / +0.089 ns   >= +0.416 / >= 0 ns
shift setup / hold             +15.652 / +0.090 ns  >= 0 / >= 0 ns
``core_clk`` ss mean / skew    4.006 / 0.363 ns     <= 4.0 / <= 0.35 ns
``core_clk`` ff mean / skew    1.455 / 0.156 ns     mean 1.405 to 1.505 ns
clock slew at tt               163 ps               <= 150 ps
clock power (sign-off)         23.33 mW             <= 22.7 mW
total power (sign-off)         167.4 mW             < 247.4 mW
=============================  ===================  =====================

Total power fell by 80 mW because a gated SRAM sees no clock edge when it
is not accessed, and its Liberty charges its internal power per edge
(macros 109.4 mW against 178.1 mW). The clock group fell by 6.7 mW:

=========================  =====  ========  =====  =========  ========
Level                      Cells  Internal  Wire   Sink pins  Total mW
=========================  =====  ========  =====  =========  ========
trunk and quadrant         12     0.23      1.12   0.16       1.50
branch drivers             50     0.95      2.75   0.20       3.90
ungated tap roots          35     0.14      0.01   0.04       0.18
delay cells                302    0.89      0.38   0.18       1.45
gates and gate copies      120    0.48      0.02   0.03       0.53
builder, inner buffers     301    1.54      1.52   0.91       3.97
builder, leaf buffers      1094   5.63      2.43   3.66       11.72
=========================  =====  ========  =====  =========  ========

The 30 copies beside the SRAM pins lengthen the tap nets (branch drivers
+0.8 mW) and need delay cells (302 against 167). Three targets still
missed:

- Slew: one leaf with a single far register (``u_sec1.read1_taken``)
  reached 0.262 ns at ss against 0.18 ns estimated. Fix: a cell whose net
  spans over 150 um stays at ``clkbuf_16``.
- Skew and mean: within a branch the spread was at most 0.094 ns, but the
  branch means on the final global routes spread from 3.678 to 3.941 ns
  and on the extracted layout from 3.823 to 4.170 ns; the pads had been
  chosen on the placement estimate with each branch's global-route
  difference taken as fixed. Fix: a second pass on global routes of the
  finished tree, trimming every branch towards the sink-weighted mean less
  0.02 ns.
- Clock power: 0.6 mW over. Fix: a gate for the bin stage's 160 spectrum
  registers, which held in 99.9% of cycles.

r21d: the trims, first attempt
------------------------------

The first build with the trims stopped in the tree stage: a root net that
a taken-out pad had merged away was looked up by name (``invalid command
name "NULL"``). The trims now start from the root drivers, which stay. The
second stopped at the placement check after repair: the trims had resized
fixed planned cells, and 27 overlapped. The planned cells are now set
free for the trims and fixed again after them. The release run r22 builds
with both fixes.

r21e: two other placement seeds, first attempt
----------------------------------------------

The plan with both trim fixes, on placement seeds 2 and 3 (``make
PLACE_SEED=N``), built to the tree and global routes. Seed 2 came through
(mean arrival at the tree 1.489 ns at ff; setup +0.416 ns at ss on global
routes). Seed 3 did not: the registers of bank 7 (``u_sec1``) lay over
seven taps, 33 at C2B3c, 18 at C3B4a and 15 in five groups of one to five;
the gate was copied to the first two only, the stragglers joined those
copies from up to 1.5 mm away, and the builder's branch of the original
gate came 1.5 ns after every other branch (5.355 ns at ss on global
routes). Every branch was padded up to it, and the mean arrival at the
tree came to 5.25 ns at ss. Fix: a tap more than 400 um from every copy of
a gate gets its own copy (``cts_gate_clone_reach``). Both seeds and the
release layout were built again with it (r22).
