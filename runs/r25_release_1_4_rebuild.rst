r25: release 1.4 rebuilt after the history window change
=========================================================

A history ``WIN_DATA`` access waited for the whole of phase 1, up to
79.5 us where the interface gives about 34 us. The RTL now holds history
for the window only while a phase 1 load step runs (``97c8cb7``). That
changed the netlist, so 1.4 was placed and routed again at the pinned 8
threads, and the new placement broke the clock tree's targets. r25 found
why, changed the tree plan and recorded 1.4 again.

=====  ==================================================  =======  =====================================
Run    What                                                Threads  Result
=====  ==================================================  =======  =====================================
r25a   ``make signoff SIGNOFF_ARGS=--record`` from a       8        GDS, setup +0.529 ns, hold +0.098 ns;
       clean clone of ``97c8cb7``                                   tree 4.332 / 0.387 ns; stopped
                                                                    before sign-off
r25b   release placement, small groups kept in their       8        4.026 / 0.353 ns, 174 ps,
       channel and wide groups cut                                  setup +0.722 ns
r25c,  seeds 2 and 3 with the r25b tree                    3        seed 2: repair on global routes
r25d                                                                diverged, setup -2.242 ns;
                                                                    seed 3: 4.035 / 0.321 ns, 114 ps
r25e   r25b with the slew bound on the trims               8        4.004 / 0.375 ns, 120 ps,
                                                                    setup +0.610 ns
r25f,  r25b with cuts at equal counts and long wires       8, 6     seed 1: 4.000 / 0.347 ns, 169 ps,
r25g   left out of the trims, seeds 1 and 3                         setup +0.051 ns; seed 3: 3.960 /
                                                                    0.405 ns, 152 ps
r25h,  all three changes, seeds 1 and 3                    8, 6     seed 1: 3.949 / 0.368 ns, 119 ps,
r25i                                                                setup +0.491 ns; seed 3: 3.961 /
                                                                    0.391 ns, 114 ps, setup +0.434 ns
r25j   r25h with the slew bound at 0.22 ns                 8        3.955 / 0.415 ns, 161 ps
r25k   seed 2 with the r25h tree                           4        tree stage 3.602 ns; repair on
                                                                    global routes diverged again
r25l   ``make signoff SIGNOFF_ARGS=--record`` from a       8        ``SIGNOFF FAIL``: 30 passed, lock
       clean clone of ``1df1c29``                                   failed; own checks passed
r25m   ``make signoff SIGNOFF_ARGS=--release`` from a      8        ``SIGNOFF PASS kyle_rnc``, 32
       clean clone of ``68fc4da``                                   checks; own checks passed
r25n   ``.ci/run`` on a clean clone of ``9cb6758``,        8        24 passed, 21 min 15 s
       nothing else running
=====  ==================================================  =======  =====================================

Tree figures are ``make clock_report`` on the extracted final layout:
``core_clk`` at ss, mean / skew over all sinks with the SRAM clock pins,
and the largest clock slew at a sink at tt. Setup is the flow's at ss.

The change and its bench
------------------------

``rnc_fft`` gives ``loading`` while a load step (0 or 7) runs, the only
steps that read history, and ``rnc_seq`` holds a history bank for the
window only then, besides the frame writes, the passes and the history
clear. Both the window's and the engine's port-0 selects are registered a
cycle after their issue, so an access issued before a load step reaches
the bank a cycle ahead of that step's first read. The top bench, which
``signoff lock`` compares, now reads history in the background during hops
and holds every background read to 3,604 cycles (``window_longest``).
Before the change it failed with history reads of 5,983 and 6,613 cycles; after it the
workload run passed with 470 background reads within the bound, 70 of
them history reads (5 waited in a hop), ``hop_cycles`` 19,990 and a
speaker latency of 542. The top's unit bench, also held by the lock,
still checks that a history read in phase 1 waits for the end of phase 1;
that one check now fails and is listed (``rt_top_history_wait``). A
monitor run beside it (``make unit-rt_history``) checks that no window
access meets a frame write or an engine read on a history port 0, that
the phase 1 read, requested in the first load step, goes out after that
step and still in phase 1, and that it returns the bank's word. Sign-off's
function subset on the RTL of ``97c8cb7`` passed (lock, design, bench,
coverage, mutants: 27 of 30, the same five survivors as before).

The tree on the new placement
-----------------------------

r25a's tree came out at 4.332 ns (target at most 4.0 ns) with 0.387 ns of
skew. Every branch is padded to the latest, and the latest on global
routes was the lane gate's copy at tap C3B2c at 4.075 ns, 0.19 ns after
the next. Its subtree held 144 sinks from y = 1,994 to 2,560 um: one lane
register lay in the north channel, whose band-2 group (four sinks) was
under ``cts_tap_least`` and had joined band 2 of the channel below. The
builder spanned the macro row between them, and its level-1 and level-2
buffers went round it through the west gap (x = 1,322 and 1,110 um for
sinks at x = 1,610 to 1,873 um). The second latest, C3B2b, held the other
three of those registers and went the same way. Next came C3B3a (3.890
ns), one tap for 225 lane sinks spread over 794 um, and C3B1b, 366 sinks
in a sub-band cut by width from a group of 1,354.

Three changes to ``flow/cts.tcl`` (``1df1c29``):

- A group under ``cts_tap_least`` joins the nearest group of its own
  channel, and only where the channel has none the nearest group of its
  band, since a channel is open along its length and a macro row is not.
- A group is cut into sub-bands where it holds over ``cts_tap_most`` sinks
  or spreads over ``cts_tap_widest`` (400 um), at equal counts of sinks,
  so that no tap holds far over 300 sinks.
- The trims may not take the slew at the pins that the trimmed cells drive
  over ``cts_size_slew`` or what it was. With the first change alone
  (r25b) a first buffer trimmed to ``clkbuf_2`` drove a 330 um net and
  reached 0.75 ns at ss on routed wires, four pins broke the flow's routed
  slew limit in every repair round (clock cells are held), and the clock
  slew at a sink reached 174 ps at tt.

Leaving the long wires out of the trims instead of bounding the slew
(r25f) kept the slew at 169 ps and left the reset synchronizer's branch
late, so the recovery paths from ``u_core_rstsync`` to the output filter
fell to +0.051 ns. A slew bound of 0.22 ns (r25j) let the trims make the
skew worse (0.415 ns).

With all three (r25h) the mean is 3.949 ns on the release placement and
3.961 ns on seed 3, 12 ps apart, against 3.988 and 3.940 ns before. The
tree stage of seed 2 now reads 3.602 ns (4.143 ns in r24c), but that seed
still does not route: repair on its global routes diverges at the
crossing of the middle gap with row channel 2, as in r24c.

The skew is not met: 0.368 ns on the release placement and 0.391 ns on
seed 3. The balance on global routes left the branch means from 3.591 to
3.868 ns (target 3.751 ns), and the extracted layout adds to it. On the
release layout the latest branches after extraction (4.10 to 4.14 ns
against a mean of 3.949 ns) are lane gate copies above row 3 on both
sides of the middle gap (C3B2b, C3B2c) and in the north channel (C4B3b),
and the ungated root beside the ``core_clk`` pin (UC0B3a); on seed 3
they are the lane gate copy at C3B3a and the output filter's copies above
row 1 at the middle gap (C1B2b, C1B2c). Global routes had put all of them
on target; they share the neighbourhood of the middle gap, which carries
the trunk and the most wiring. A balance on the extracted routes, as an
ECO stage, is what is left to try.

The ``apb_pclk`` tree is delayed at its root until it matches
``core_clk`` at ff, so it follows the earlier ``core_clk`` tree: 3.918 ns
at ss and 1.443 ns at ff, 0.164 and 0.060 ns under 1.3's.

The record run (r25l)
---------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``1df1c29``
with an empty build folder: the flow at the pinned 8 threads (13 min to
GDS), then ``SIGNOFF FAIL kyle_rnc (not signed off): 30 passed; failed:
lock; not applicable: rebuilt, levels, record`` after 51 min, and the own
checks, all of which passed. The lock failed on the two unit benches that
``bad01f8`` had changed (``engine_harness.sv``, ``rt_top_tb.sv``); the
lock holds them, so ``4bd63e5`` restores them and lists their two
disagreements with the new RTL in ``tb/pending``. The layout does not
depend on them. The final DEF equals r25h's (``5458acb7...``, now in
``eco/release_1_4.sha256``), and the run wrote its 15 figures to
``runs/signoff.csv``. From the report:

=================================  ===========================================
Figure                             r25l (r24b)
=================================  ===========================================
setup at ss (func / shift)         +0.491 / +15.600 ns (+0.500 / +15.842)
hold at ff (func / shift)          +0.101 / +0.096 ns (+0.108 / +0.084)
setup at tt / ff                   +2.451 / +3.015 ns
power at the workload (tt)         165.8 mW: clock tree 22.04, SRAMs 109.4
                                   (estimate), registers 22.2, logic 12.1,
                                   leakage 0.27 (166.1, tree 22.35)
static IR drop                     0.067% VGND (1.21 mV), 0.066% VPWR (1.19 mV)
clock slew at tt                   119 ps (114)
clock mean / skew at ss            3.949 / 0.368 ns (3.988 / 0.306)
port skew at ss                    ``core_clk`` 0.141 ns, ``apb_pclk`` 0.006 ns
cells                              66,475 logic cells (67,311 synthesized),
                                   104,142 placed, 12,140 registers
utilization                        58.7% of the core at placement (with
                                   spares), 59.2% final
wire                               7.24 m (met1 2.29, met2 2.08, met3 1.92,
                                   met4 0.95), 920,270 vias
DRC / LVS / antennas / router      0 markers of 236 rules / pass / 0 / 0
frozen against 1.3's frame         ports, pins, pin order, outline: 0 changes
crossings                          720, none unlisted
gate-level simulation              11 runs on each netlist from 3 random
                                   starts and all ones
coverage                           99.0% lines, 97.5% branches
mutants                            27 of 30, 18 of 20 in control
faults                             8 of 8
=================================  ===========================================

Own checks in the run: floorplan, spares (1,332 in 180 groups, worst
reach 196.1 um), rules (868 reserved tracks free, 820 clock trunk nets,
padding), pin order, scan shift (12 chains of 1,011 to 1,012 flops, none
wrong), four-state, clock report, closure report (worst setup by group:
output filter +0.491, lane MAC +0.495, front end +0.819 ns; SRAM input
slew at most 0.128 ns at ss), compare-timing (setup +0.491 against +0.491
ns, hold +0.101 against +0.101 ns), abstract, views, timing models, and
``make equiv`` (19 s and 15 s; the planted fault found in 11 s), each with
its bad case. ``make clock_power`` on the run: 22.04 mW in 1,905 cells,
828 ``clkbuf_16`` of it 16.3 mW. ``make worst_paths``: path 1 +0.491 ns,
plain launch 3.938 and capture 3.898 ns, common pin ``ctsplan_T0``,
0.330 ns of derate below it, 0.062 ns of pessimism credit.

The release run (r25m)
----------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of ``68fc4da``
(the record's figures in ``runs/signoff.csv``, the locked unit benches
restored) with an empty build folder. The flow built the same final DEF
(``5458acb7...``). Sign-off printed ``SIGNOFF PASS kyle_rnc: 32 passed;
not applicable: rebuilt, levels`` after 59 min, the lock and the record
(17 of 17 figures within their tolerance of r25l's) among the checks, and
the own checks that follow in ``make signoff`` all passed, each with its
bad case; the hand-off views were written and checked in them.

CI alone (r25n): ``.ci/run`` on a clean clone of ``9cb6758`` with an empty
``HOME`` and nothing else running: 24 passed, 0 failed in 1,275 s (flow to
GDS 692 s, function sign-off with mutants 702 s beside it, layout sign-off
subset 539 s after it), against the aim of about 30 minutes. r24h's 43 min
24 s ran on the machine that this one replaced; the steps are the same but
for the two unit steps of ``4bd63e5``.

Not run: the flow's seeds at 8 threads (the seeds ran at 3 to 6 threads,
which gives another routing of the same placement), and sign-off on any
layout but the release one.
