r27: release 1.4 with the clock tree balanced on extracted wires
================================================================

The layout of r25 met the tree's targets on global routes and missed them
once routed: 0.368 ns of ``core_clk`` skew at ss against 0.35 ns (seed 3:
0.391 ns), and ``apb_pclk``, delayed to match ``core_clk`` at ff, 0.164 ns
under 1.3's mean at ss and 0.060 ns at ff, outside the bands of 0.10 and
0.05 ns that the chip's balance of the APB bridge allows. Before the
history window change the 1.4 layout had met both (r24b: 0.306 ns, and
``apb_pclk`` 4.064 / 1.496 ns). r27 adds a balance on the extracted wires
of the routed layout and lays 1.4 out again.

Cause
-----

The branch means on the extracted r25 layout (``make clock_report`` and a
branch table from the final database) ran from 3.783 to 4.135 ns at ss
against a sink-weighted mean of 3.949 ns. Intra-branch spread was small
(under 0.08 ns a branch), so the skew came from the branch means. The
latest were the lane gate copies C3B2b (132 sinks, 4.135 ns), C3B2c and
C4B3b, the ungated root UC0B3a beside the pin (4.100 ns) and C1B2c, the
earliest the lane gate copy C3B4a (3.802 ns) and bank 7's gate (3.783 ns).
All of them had been on target on the global routes of the tree stage.
Most branches carry a pad and a small gate copy, so their sizes can move
them either way; what was missing was a measurement on the routed wires.

The change
----------

``flow/clock_balance.tcl`` (``9c8f54c``) runs inside the detailed-route
stage after the first route. Each round extracts the layout (OpenROAD, as
sign-off does), takes every branch's mean at ss, and trims the branches by
the sizes of their root, each pad and their first buffers on the extracted
wires: one cell at a time, then every pair, since a delay cell taken to a
buffer moves a branch by 0.15 to 0.3 ns and only a smaller root at the
same time comes near the need. The slew at the sinks is held to
``cts_max_sink_slew`` (0.22 ns at ss) and at tree cells to 0.35 ns. Only
the resized cells are legalized, with every other cell locked, and their
nets are routed again from scratch. The ``apb_pclk`` delay cells at its pin
are sized so that its mean comes within half of the chip's bands around
1.3's at ss and ff, as early as that allows.

What the runs showed on the way:

- In memory on the r25 layout (r27a), the trims first moved nothing: a
  bound of the tree cells' slew at exactly what it was refused every size
  (a first buffer's net was at 0.285 ns). With a 0.35 ns bound the skew
  came to 0.304 ns, with pairs and finer delay cells (``clkdlybuf4s15`` to
  ``s50`` in both drive strengths, ``clkbuf_1`` to ``clkbuf_16``) to
  0.246 ns. Two branches stay about 0.1 ns late, between two delay cells.
- Resized in place and routed incrementally, the cells left 420 shorts and
  spacing violations on li1 against their old wires. Legalizing only the
  resized cells and routing their nets from scratch left none.
- Routing those nets again moves the branch: in r27b, which trimmed every
  branch off the mean in each round, the skew was 0.275 ns after the first
  round and 0.308 ns after the second, and two branches beside the pin
  (UC0B3a, the frame gate's copy at C0B2f) came 0.10 ns later than the
  trims had predicted. From the second round on only branches with a sink
  outside a window of 0.26 ns around the mean are trimmed (r27c), so a
  round that has nothing to trim ends the balance.
- In r27c a clock gate enable (``history_select0`` to the lane gate copy
  at C4B3b) fell to +0.425 ns. The routed repair now works to a setup
  margin of 0.45 ns, which repaired it (+0.472 ns).

Runs
----

=====  ==================================================  =======  =====================================
Run    What                                                Threads  Result
=====  ==================================================  =======  =====================================
r27a   trims in memory on the extracted r25 release        2        skew predicted 0.363, 0.304 and
       layout, three versions                                       0.246 ns
r27b   detailed route from the release placement,         8        first try: 420 violations after the
       trims of every branch in each round                          re-route; then skew 0.309 ns, setup
                                                                    +0.431 ns, shift hold +0.035 ns
r27c   r27b with the window rounds, release placement      8, 6     0.249 ns, setup +0.425 ns;
       and seed 3                                                   seed 3: 0.220 ns
r27d   ``make route`` at the final flow, release           8, 6     seed 1: 0.249 ns, setup +0.472 ns;
       placement and seed 3                                         seed 3: 0.220 ns, setup +0.468 ns
r27e   ``make signoff SIGNOFF_ARGS=--record`` from a       8        ``SIGNOFF PASS kyle_rnc``, 31
       clean clone of ``483425e``                                   checks; own checks passed; final DEF
                                                                    equal to r27d's
r27f   ``make signoff SIGNOFF_ARGS=--release`` from a      8        ``SIGNOFF PASS kyle_rnc``, 32
       clean clone of ``f0e53fd``                                   checks; own checks passed; final DEF
                                                                    equal to r27e's
=====  ==================================================  =======  =====================================

The clock check
---------------

``make check_clock`` (``483425e``) reads the table of ``make clock_report``
over all sinks with the SRAM clock pins. On the r25 release layout
(final DEF ``5458acb7...``, report made again with the same script):

::

    PASS core_clk ss mean: 3.949 ns, at most 4.000
    FAIL core_clk ss skew: 0.368 ns, at most 0.350
    PASS core_clk ss balance: 3.949 ns, -0.049 from 1.3's 3.998, within 0.10
    PASS core_clk ff balance: 1.438 ns, -0.017 from 1.3's 1.455, within 0.05
    FAIL apb_pclk ss balance: 3.918 ns, -0.164 from 1.3's 4.082, within 0.10
    FAIL apb_pclk ff balance: 1.443 ns, -0.060 from 1.3's 1.503, within 0.05
    3 passed, 3 failed

On the r27 release layout (final DEF ``29a31512...``, r27d and r27e):

::

    PASS core_clk ss mean: 3.964 ns, at most 4.000
    PASS core_clk ss skew: 0.249 ns, at most 0.350
    PASS core_clk ss balance: 3.964 ns, -0.034 from 1.3's 3.998, within 0.10
    PASS core_clk ff balance: 1.444 ns, -0.011 from 1.3's 1.455, within 0.05
    PASS apb_pclk ss balance: 4.116 ns, +0.034 from 1.3's 4.082, within 0.10
    PASS apb_pclk ff balance: 1.499 ns, -0.004 from 1.3's 1.503, within 0.05
    6 passed, 0 failed

On seed 3 of r27d all six pass (3.968 ns, 0.220 ns; ``apb_pclk`` 4.041 and
1.485 ns). ``make check_clock_bad`` fails on the planted skew and
``apb_pclk`` mean alone.

Before and after
----------------

``make clock_report`` on the extracted final layouts, ns:

======================================  =================  =================  =================  =================
Figure                                  r25 release        r27 release        r25 seed 3         r27 seed 3
======================================  =================  =================  =================  =================
``core_clk`` ss min / mean / max        3.779 / 3.949 /    3.835 / 3.964 /    3.796 / 3.961 /    3.845 / 3.968 /
                                        4.147              4.084              4.188              4.065
``core_clk`` skew at ss / ff            0.368 / 0.156      0.249 / 0.131      0.391 / not taken  0.220 / 0.109
``core_clk`` mean at ff                 1.438              1.444              not taken          1.447
``apb_pclk`` mean at ss / ff            3.918 / 1.443      4.116 / 1.499      not taken          4.041 / 1.485
largest clock slew at a sink, tt        0.119              0.140              0.114              0.129
setup at ss / hold at ff (flow)         +0.491 / +0.101    +0.472 / +0.103    +0.434 / n.t.      +0.468 / +0.099
hold at ff in shift (flow)              +0.096             +0.039             not taken          +0.085
======================================  =================  =================  =================  =================

The clock slew rose because some trims took a first buffer down where it
drives sinks directly; the bound of 0.22 ns at ss held it (0.222 ns at ss
on the release layout, 140 ps at tt against sign-off's 150 ps). The worst
hold in shift mode is the APB reset input (``apb_presetn`` to the first
stage of ``u_apb_rstsync``): shift mode times both trees as one clock, and
``apb_pclk`` now arrives 0.055 ns after ``core_clk`` at ff, where 1.3's
came 0.048 ns after.

The record run (r27e)
---------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``483425e``
with an empty build folder: the flow at the pinned 8 threads (20 min to
GDS, final DEF ``29a31512...``, equal to r27d's and now in
``eco/release_1_4.sha256``), then ``SIGNOFF PASS kyle_rnc: 31 passed; not
applicable: rebuilt, levels, record`` after 44 min, and the own checks,
every one of which passed with its bad case failing as it must (23 min).
The run wrote its figures to ``runs/signoff.csv``. From the report, with
r25l's beside them:

=================================  ===========================================
Figure                             r27e (r25l)
=================================  ===========================================
setup at ss (func / shift)         +0.471 / +15.602 ns (+0.491 / +15.600)
hold at ff (func / shift)          +0.102 / +0.039 ns (+0.101 / +0.096)
setup at tt / ff                   +2.452 / +3.018 ns
power at the workload (tt)         165.7 mW: clock tree 21.99, SRAMs 109.4
                                   (estimate), registers 22.2, logic 12.1,
                                   leakage 0.27 (165.8, tree 22.04)
static IR drop                     0.067% VGND (1.21 mV), 0.066% VPWR (1.19 mV)
clock slew at tt                   139.5 ps (119)
clock mean / skew at ss            3.964 / 0.248 ns (3.949 / 0.368)
port skew at ss                    ``core_clk`` 0.074 ns, ``apb_pclk`` 0.006 ns
cells                              66,475 logic cells (67,311 synthesized),
                                   104,155 placed, 12,140 registers
utilization                        59.2% final
wire                               7.24 m (met1 2.29, met2 2.08, met3 1.92,
                                   met4 0.95), 921,150 vias
DRC / LVS / antennas / router      0 markers of 236 rules / pass / 0 / 0
frozen against 1.3's frame         ports, pins, pin order, outline: 0 changes
crossings                          720, none unlisted
coverage                           99.0% lines, 97.5% branches
mutants                            27 of 30, 18 of 20 in control
faults                             8 of 8
=================================  ===========================================

Own checks in the run: floorplan, spares, rules (868 reserved tracks free,
820 clock trunk nets, padding), pin order, scan shift, four-state, clock
report, ``make check_clock`` (6 of 6), closure report (worst setup by
group: output filter +0.472, lane MAC +0.474, front end +0.726 ns; SRAM
input slew at most 0.128 ns at ss), compare-timing (setup +0.472 against
+0.471 ns, hold +0.103 against +0.102 ns), abstract, views, timing models
and ``make equiv`` (15 s; the planted fault found in 12 s), each with its
bad case. ``make worst_paths`` on the same layout: path 1 +0.472 ns,
plain launch 3.982 and capture 3.977 ns, common pin ``ctsplan_T0``,
0.336 ns of derate below it, 0.062 ns of pessimism credit.


The release run (r27f)
----------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of ``f0e53fd``
(r27e's figures in ``runs/signoff.csv``) with an empty build folder. The
flow built the same final DEF (``29a31512...``) in 24 min, and sign-off
printed ``SIGNOFF PASS kyle_rnc: 32 passed; not applicable: rebuilt,
levels`` 45 min later, the lock and the record (17 of 17 figures within
their tolerance of r27e's) among the checks. Every own check that follows
in ``make signoff`` passed, each with its bad case, ``make check_clock``
(6 of 6) and the hand-off views among them; compare-timing read setup
+0.472 against +0.471 ns and hold +0.103 against +0.102 ns.

From ``build/kyle_rnc/logs/signoff.log`` of r27f, the checks that carry
the tree and the layout:

::

    PASS  frozen       4 of 4 items passed, 300 s
    PASS  slack        48 of 48 items passed, 577 s
    PASS  clocks       16 of 16 items passed, 1382 s
    PASS  lvs          10 of 10 items passed, 1334 s
    PASS  drc          3 of 3 items passed, 2392 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kyle_rnc: 32 passed; not applicable: rebuilt, levels

and from ``clocks`` in its report: ``slew/func/tt_025C_1v80``: 139.51 ps
(at most 150); ``port_skew/func/ss_100C_1v60/core_clk``: 0.074 ns (at most
0.5), mean 3.964 ns; ``port_skew/func/ss_100C_1v60/apb_pclk``: 0.006 ns
(at most 0.6), mean 4.115 ns.

CI alone (r27g): ``.ci/run`` on a clean clone of ``dbca5fc`` with an empty
``HOME`` and nothing else running: 26 passed, 0 failed in 2,049 s (34 min
9 s), against the aim of about 30 minutes: flow to GDS 1,197 s (r26d:
698 s), function sign-off with mutants 742 s beside it, layout sign-off
subset 809 s after it, ``make check_clock`` 51 s. Its final DEF equals
r27e's, so the comment-only change of ``dbca5fc`` left the layout as it
was. The detailed-route stage took 12 min against about 4.5 before, most
of it the first round's trims (5 min); the CI time is listed as open.

Not run: seed 2, which fails in global routing before the balance; the
flow's seeds at 8 threads; sign-off on seed 3.
