r16: a planned clock tree
=========================

Release 1.1 reached the 11,950 ``core_clk`` sinks (registers, latches and
the 30 SRAM clock pins) at a mean of 5.655 ns at ss with 0.529 ns of skew,
and the tree builder's result moved by about 1 ns with the placement alone
(r12). The targets of this run: at most 4.0 ns of mean insertion and
0.35 ns of skew at ss over all sinks, clock slew at most 150 ps at tt,
setup at ss not below +0.106 ns and hold at ff not below 0, and a mean
that moves by at most 0.2 ns with placement changes that leave the plan
alone. The plan is in the specification (``doc/plan.rst``, Clock tree),
the build in ``flow/cts.tcl`` with its settings in the CLOCK TREE section
of ``flow/settings.tcl``.

Cause
-----

r12 traced the old tree: a root tree over sparse ungated registers across
the whole die, the two gates hung three stages below the pin, far from
their registers, and every other branch padded to the gated ones with
fanout-1 stages. The builder decided all of it, so its result followed the
placement.

Fix
---

The tree above the taps is placed by the plan, by query from the
floorplan (SRAM boxes, core box, clock pins): ``T0`` beside the pin, one
met3/met4 wire to the centre of the macro grid (middle gap, middle
channel), quadrant drivers there, branch drivers at the outer gaps, one
branch wire to each tap. Taps sit in the channels, one for each column
band in each channel, cut into sub-bands above ``cts_tap_most`` sinks.
Every tap carries an ungated root and a copy of each gate that has at least
``cts_gate_clone_least`` registers there (32 at first, 8 from A8), with the
same ``GATE`` and ``SCE`` nets. The tree builder runs
on the root nets alone (``-clk_nets``). The branches are then balanced:
each root net's mean arrival is measured at ss, and the early ones get
delay cells at their roots and a trim of root, pad and first-buffer sizes.
All clock cells are then ``dont_touch`` and the planned ones FIRM.

Attempts
--------

Figures at ss and ff over all sinks with the SRAM clock pins, from
``scripts/clock_report.tcl`` (extended in this run with that table, the
slew at the sinks at tt and the tree's cells and stages), at the cts stage
on placement estimates unless the row says global route (``STAGE=grouted``,
global-route parasitics). Slack from the flow's logs after repair.

A1, eight taps (an H-tree): trunk ``T0``-``T1``-centre, four branch points
at the outer gaps in the channels above rows 1 and 3, eight taps at the
column centres there, 11 gates. The builder's subtrees took 1.15 to
3.03 ns: the output filter's 2,269 registers in the strip hung from a tap
in the channel above row 1, 6 stages and 39 mm of wire away through the
gaps of row 1, and the lanes' 2,789 registers spread over the west column
and the slot of row 3. With about 1.9 ns to the taps and 0.37 ns in the
gate, the latest branch came to about 5.3 ns. The run stopped in the
balance on a script error; the builder's report alone ruled the layout out.

A2, a tap for each band in each channel, up to 700 sinks a tap, no ``T1``
(the trunk drives the centre in one stage, which saves about 0.25 ns), the
middle channel's taps fed from the branch points of the channel above
row 1: 25 taps, 46 root nets. Pads were picked by their expected delay,
and one delay cell that drove a root net carrying the builder's whole
first level overshot its branch by 1.29 ns.

A3, up to 450 sinks a tap, builder clusters 100 um across in place of 60
(the leaves had taken 7 to 9 of the 24 registers allowed, and the deepest
subtrees ran 4 to 5 stages), each pad tried in place as every pad cell and
the nearest kept. Branch means were left within -0.16 to +0.10 ns of the
latest, and repair changed the tree after the balance. A3b added a trim
(root and last pad sizes) and ``dont_touch`` on every clock cell; making
the builder's cells FIRM as well broke ``check_placement`` (one overlap and
one padding fault that legalisation could not move), so they stay movable.

A4, pads that never pass the target (the longest that stays within the
tolerance; a pad that every cell takes past it comes out again), and the
trim extended to the sizes of the builder's first buffers, which can add a
little delay where the last pad left it. Branch means within -0.14 to
+0.04 ns at the cts stage. On global routes the mean rose by 0.20 ns.

A5, up to 300 sinks a tap (46 taps) and the gates at ``sdlclkp_4``, so the
trim can also slow a gated branch by taking its gate down. At the cts stage
the best figures, but on global routes the skew doubled: the branches to
the taps of the middle channel, fed from the branch point above row 1 up
through the busiest gap, came 0.28 to 0.42 ns later there, the others 0.10
to 0.20 ns.

A6, the middle channel's taps fed from branch points in the middle channel
itself (no branch wire crosses a gap), and the balance judged on a global
route of the whole design made in the cts step: each branch's mean is
taken on the global routes, and the pads are measured on the placement
estimate against that. On global routes the skew fell to 0.236 ns, but the
mean was 3.891 ns, and one SRAM clock pin (``u_wgt0`` ``clk0``, in the gap
beside row 1, under a ``clkbuf_8`` leaf) reached 149 ps at tt, at the limit.
The two latest branches (lanes behind the copies of taps C3B2b and C3B3a,
0.1 to 0.2 ns after all others) held registers that the gate copies of
small groups had sent there from other taps.

A7, the north channel's groups kept as taps of their own (``cts_tap_least``
16), the leaf drivers of the SRAM clock pins taken to ``clkbuf_16``.
Stopped after the balance: the same two branches were still latest
(3.873 ns on global routes), so the cause was not the north channel's
sinks but the registers moved to a far copy (137 of them).

A8, a gate copy for every group of 8 registers or more (4 registers
moved to another tap, against 137): the latest branch came to 3.657 ns on
global routes, 0.22 ns earlier. On global routes: mean 3.645 ns, skew
0.231 ns, slew 115 ps at tt. Setup at the global-route stage was +0.003 ns,
on the ``core_rst_n`` paths (the scan bypass of the reset synchronizer to
the ``RESET_B`` pins, a ``set_max_delay`` of 9.433 ns): 0.123 ns before the
global-route repair, which had run with a setup margin of 0 and let hold
repair of the removal checks spend the rest. A8b: the global-route stage
again from the same ``shift_hold.odb`` with ``route_setup_margin`` 0.12 ns
(new setting, ROUTING section, used by ``flow/global_route.tcl``).
A8b was then routed in detail and finished (fill, extraction at ss, tt and
ff): on extracted wires 3.899 ns of mean insertion, 0.350 ns of skew (at
the limit), 116 ps of slew at tt, setup +0.134 ns at ss, hold +0.080 ns at
ff. But the trunk from ``T0`` to the ten quadrant drivers, one stage of
1,757 um with ten loads, came to 0.77 ns of slew at ss at their inputs on
extracted wires, over the design's 0.75 ns (``set_max_transition``), where
placement had estimated 0.49 ns. Repair may not touch the planned cells,
so the ten pins stayed in ``reports/routed_rules_3.rpt``.

A9, ``T1`` back in the trunk, in the channel above row 1 at the middle gap
(1,135 um from ``T0``, 597 um to the centre), as the first plan had it
(``cts_trunk_stages`` 2), routed and finished: no slew or capacitance
fault on extracted wires, but the latest branch came 0.35 ns later on
global routes (4.004 ns) and the extracted mean insertion was 4.172 ns at
ss (3.994 to 4.343 ns, skew 0.349 ns; 1.536 ns and 0.137 ns at ff; 105 ps
at tt; setup +0.303 ns, hold +0.074 ns; ``apb_pclk`` 4.219 ns, 0.090 ns).
It misses the 4.0 ns target, so the flow is left at one trunk stage (A8b),
with the trunk's slew open.

====================================  ======  ======  ======  ======  ======  ======  ======  ======
Figure                                stock   A2      A3      A4      A5      A6      A8      A8b
====================================  ======  ======  ======  ======  ======  ======  ======  ======
core_clk ss min, cts                  5.371   3.856   3.650   3.654   3.588   3.605   3.373   =A8
core_clk ss mean, cts                 5.480   4.067   3.788   3.766   3.694   3.749   3.526   =A8
core_clk ss max, cts                  5.619   5.980   4.140   3.946   3.806   3.942   3.728   =A8
core_clk ss skew, cts                 0.248   2.124   0.490   0.292   0.218   0.337   0.355   =A8
core_clk ff mean / skew, cts          2.174/  1.630/  1.530/  1.515/  1.477/  1.492/  1.412/  =A8
                                      0.127   0.746   0.187   0.120   0.112   0.155   0.155
core_clk ss min, global route         -       -       -       3.838   3.720   3.773   3.540   3.546
core_clk ss mean, global route        -       -       -       3.963   3.887   3.891   3.645   3.650
core_clk ss max, global route         -       -       -       4.148   4.142   4.009   3.771   3.776
core_clk ss skew, global route        -       -       -       0.310   0.422   0.236   0.231   0.230
core_clk ff min, global route         -       -       -       1.533   1.489   1.500   1.389   1.390
core_clk ff mean, global route        -       -       -       1.591   1.552   1.546   1.457   1.459
core_clk ff max, global route         -       -       -       1.677   1.674   1.622   1.530   1.531
core_clk ff skew, global route        -       -       -       0.144   0.185   0.122   0.141   0.141
sink slew at tt, global route (ps)    -       -       -       125     142     149     115     115
clock cells under core_clk            2,218   2,183   1,550   1,554   1,917   1,948   1,929   1,929
cells from pin to sink                14-19   7-10    7-10    7-10    7-9     7-10    7-10    7-10
apb_pclk ss mean / skew, cts          5.911/  4.348/  3.997/  4.002/  3.846/  3.989/  3.814/  =A8
                                      0.035   0.069   0.030   0.026   0.018   0.068   0.065
apb_pclk ss mean / skew, global       -       -       -       4.011/  3.861/  3.980/  3.801/  3.800/
route                                                         0.024   0.021   0.068   0.070   0.070
setup ss, cts                         +0.178  +0.171  +0.277  +0.222  +0.238  +0.181  +0.200  =A8
hold ff, cts                          +0.100  +0.101  +0.101  +0.100  +0.101  +0.103  +0.100  =A8
setup ss, global route                -       -       -       +0.036  +0.414  +0.165  +0.003  +0.111
hold ff, global route                 -       -       -       +0.128  +0.122  +0.118  +0.115  +0.113
core_clk ss min/mean/max, final       -       -       -       -       -       -       -       3.760/
(extracted)                                                                                   3.899/
                                                                                              4.110
core_clk ss skew, final               -       -       -       -       -       -       -       0.350
core_clk ff min/mean/max, final       -       -       -       -       -       -       -       1.349/
                                                                                              1.412/
                                                                                              1.495
core_clk ff skew, final               -       -       -       -       -       -       -       0.147
sink slew at tt, final (ps)           -       -       -       -       -       -       -       116
apb_pclk ss mean / skew, final        -       -       -       -       -       -       -       3.891/
                                                                                              0.065
setup ss / hold ff, final             -       -       -       -       -       -       -       +0.134/
                                                                                              +0.080
====================================  ======  ======  ======  ======  ======  ======  ======  ======

The stock column is the tree of ``flow/cts.tcl`` before this run, built on
the same ``placed.odb`` (its min, max and skew over registers alone, from
the report before it was extended; 2,218 tree buffers and 21 shift balance
cells on ``apb_pclk``). Release 1.1's extracted final layout had 5.655 ns
and 0.529 ns. A3b (trim, not in the table) gave 3.789 ns and 0.440 ns at
the cts stage, A1 and A7 stopped before figures. The cts-stage figures of
A6 and A8 are on the placement estimate, which the balance no longer aims
at; their global-route figures are the ones the balance aims at.

Stability
---------

The placement was made again with ``place_seed`` 2 (global placement, scan
stitching and placement repair from the same ``scan.odb``; the floorplan,
and so the plan, unchanged; flow copied outside the worktree with that one
setting changed, build folder ``build/alt``), and the tree built on it:

=================================  ==========  ==========  ==========
Figure                             seed 1      seed 2      apart
=================================  ==========  ==========  ==========
A4: core_clk ss mean, cts          3.766       3.695       0.071
A4: core_clk ss skew, cts          0.292       0.308
A8b: core_clk ss mean, cts         3.526       3.723       0.197
A8b: core_clk ss mean, global      3.650       3.840       0.190
route
A8b: core_clk ss skew, global      0.230       0.241
route
A8b: core_clk ff mean, global      1.459       1.533       0.074
route
A8b: setup ss / hold ff, global    +0.111 /    +0.414 /
route                              +0.113      +0.120
=================================  ==========  ==========  ==========

Both are within 0.2 ns, A8b only just. The planned part (pin to taps,
about 1.8 ns) does not move; the mean follows the latest of the 86 branch
means, since every other branch is padded to it, and that one branch is
the builder's: in seed 2 the latest was the ungated branch of the strip's
west tap (C0B1a, 173 sinks, 3.845 ns on global routes) and the output
filter's copy at C0B3a (3.821 ns), against 3.657 ns for the latest of
seed 1. The margin to the 0.2 ns bar is thin; the next step is to pad to
a high percentile of the branch means and take the few branches above it
down instead (a tap cut in two, or the builder run again on that root with
a tighter skew or latency), so that one outlying subtree does not set the
mean.

What failed
-----------

- A1: taps in the channels above rows 1 and 3 leave most registers on the
  far side of a macro row; the builder spends 4 to 6 stages getting there.
- Pads judged by expected delay (A2): a weak delay cell in front of a
  wide first level costs many times its table delay.
- Pads that may overshoot (A3): the only cells shorter than one pad are
  none at all, so an overshoot stays; the balance must approach the
  target from below and trim the rest with sizes.
- FIRM on the builder's cells (A3b): legalisation can then not clear a
  padding fault between two of them.
- Balancing on placement estimates (A4, A5): branches whose wires cross
  the gaps between macros gain up to 0.4 ns more on global routes than the
  others.
- Gate copies only for groups of 32 registers or more (A6, A7): the rest
  were sent to the nearest copy, up to a tap away, and the two subtrees
  that took them came 0.2 ns after all others; every group of 8 or more
  now gets its own copy.
- One trunk stage (A8b): 0.77 ns of slew at ss on extracted wires at the
  quadrant drivers; two stages (A9): 0.27 ns more insertion than the
  target allows.
- A setup margin of 0 in the repair on global routes (A8): hold repair
  spent the recovery slack of the ``core_rst_n`` bypass paths, which the
  clock does not touch, down to +0.003 ns.

Not done
--------

A double-spacing rule on the trunk net, which lowers the trunk's coupling
capacitance and its slew without a stage, was not tried in this run; the
release run r17 carries it. The equivalence and scan checks were not rerun
on the 46 gates here: every copy's ``GATE`` pin traces through buffers
alone to the one enable driver of its original and its ``SCE`` to
``scan_en``, checked on the global-route database. r17 runs both checks on
the release layout.
