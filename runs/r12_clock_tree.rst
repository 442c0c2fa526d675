r12: where the core tree's insertion goes, and one attempt at it
================================================================

In r10 ``core_clk`` reached its 11,908 sinks at a mean of 5.37 ns at ss,
57% of the period, with 0.568 ns of skew. The port budgets count from the
mean arrival, so the chip's tree must bring the hub's registers to that
insertion, and OCV takes 5% of every part of the tree that two registers do
not share.

Where the delay goes
--------------------

We traced the tree of r10 from the pin through every buffer and clock gate
(2,064 buffers, two gates) and expanded the clock paths of the worst setup
and hold paths at ss:

===============================  ===========  ====================================
Part of the tree                 Stages       Delay at ss
===============================  ===========  ====================================
pin to the root buffer           port         0.10 ns
root buffer, 0.30 pF of wire     1            0.55 ns
from the south pin north
ungated branch: fanout-1         3            1.02 ns, loads under 0.07 pF
stages next to the root
ungated branch: H-tree across    4            2.19 ns, 0.12 to 0.28 pF each
the macro rows
ungated branch: stages under     5 and leaf   1.74 ns
0.1 pF down to the leaf
gated branch: pin to the gate,   port and 3   1.7 to 2.0 ns
root buffer included
clock gate (``sdlclkp``)         1            0.37 to 0.51 ns
gated branch: subtree            7            about 3.0 ns
===============================  ===========  ====================================

The two gates (lanes, 4,140 registers, and output filter, 5,154) hang three
stages below the pin, and the registers behind them sit 10 to 11 stages
deep. The 2,644 ungated registers and the 30 SRAM clock pins are spread
over the whole die and sit 12 to 14 stages deep, with fanout-1 stages that
only add delay to match the gated branches. The leaf buffers drove 7 to 8
registers, against a cluster size of 24, because the cluster diameter of
60 um holds few registers at this density. The lane gate stood at
(2307, 1474) um, 1.4 mm east of the centroid of its registers, since the
placer does not count the gated clock net, so its subtree began with a
trunk back across the die. The skew limits setup directly: the worst path
of r10 launches from an ungated register at 5.608 ns and is captured behind
the lane gate at 5.075 ns.

Attempt
-------

One run moved each clock gate to the centroid of its registers before the
tree was built, and widened the cluster diameter to 100 um, so that each
gated subtree starts among its registers and the leaves take about twice as
many. We compared it with a run of the same placement inputs and the tree
as before. Figures are on the final layout, extracted; slacks from ``make
closure_report``, clock figures from ``make clock_report``.

=============================  ===========  ===========================
Figure                         before       gates moved, 100 um clusters
=============================  ===========  ===========================
core_clk mean insertion, ss    4.875 ns     6.811 ns
core_clk skew, ss              0.517 ns     0.455 ns
core_clk mean insertion, ff    1.791 ns     2.497 ns
apb_pclk mean insertion, ss    4.779 ns     7.140 ns
clock buffers                  2,118        1,233
setup slack, ss                +0.331 ns    +0.387 ns
hold slack, ff                 +0.098 ns    +0.071 ns
=============================  ===========  ===========================

The leaves did take 13 registers each, and the buffer count fell by 40%.
But the tree builder then hung the two gates 7 and 9 stages below the pin,
behind chains of fanout-1 buffers, where before they hung at 3, and every
register moved 1.9 ns later. Insertion rose, hold slack fell, and the
change was not kept.

The wider clusters alone were then compared on two pairs of runs that
differ in nothing else:

=============================  =========  =========  ==========  ==========
Figure                         60 um (1)  100 um     60 um (2)   100 um (2)
                                          (1)
=============================  =========  =========  ==========  ==========
core_clk mean insertion, ss    5.931 ns   5.840 ns   5.891 ns    6.868 ns
core_clk skew, ss              0.547 ns   0.532 ns   0.657 ns    0.473 ns
setup slack, ss                +0.206 ns  +0.230 ns  +0.527 ns   +0.154 ns
hold slack, ff                 +0.065 ns  +0.066 ns  +0.062 ns   +0.044 ns
=============================  =========  =========  ==========  ==========

In the first pair the wider clusters gained 0.09 ns of insertion and
0.015 ns of skew, well inside the spread below. In the second pair they
cost 1.0 ns of insertion, 0.37 ns of setup slack and 18 ps of hold slack,
though skew fell by 0.18 ns. The cluster diameter stays at 60 um.

Spread between runs
-------------------

Four layouts with the same tree settings and small changes elsewhere (the
SRAM drivers of r11 and the reservation change of r13) gave a mean
insertion of 4.88 to 5.93 ns at ss and 0.52 to 0.66 ns of skew. The tree
builder's result moves by about 1 ns with the placement alone, so a change
to the tree must gain more than that to be told from the spread. The cause
found here, a root tree over sparse ungated registers across the whole die
that the gated branches are padded to, is unchanged. A tree built by hand
(a met4 trunk from the pin to the middle of the macro grid, with balanced
branches along the channels and the gates at their taps) was not tried.
