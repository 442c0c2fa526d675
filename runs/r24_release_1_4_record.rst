r24: release 1.4 recorded, the gaps closed to the global placer
=================================================================

r23 left the release placement (``PLACE_SEED`` 1) with routed repair
rounds that diverged. r24 found the cause, changed global placement, and
recorded release 1.4.

=====  ================================================  =======  ====================================
Run    What                                              Threads  Result
=====  ================================================  =======  ====================================
r24a   ``make route`` of the release placement at        8        0 router violations, setup +0.500 ns,
       ``e748e44``, from global placement on                      hold +0.108 ns (flow); sign-off's
                                                                  antenna, electrical, slack, power,
                                                                  clocks and constrained checks
r24b   ``make signoff SIGNOFF_ARGS=--record`` from a     8        ``SIGNOFF PASS kyle_rnc``, 31 checks;
       clean clone of ``d8d7a6c`` with an empty build             final DEF equal to r24a's
       folder                                                     (``bc9f2360...``)
r24c   seed 2 at ``8edc1c7`` (``make PLACE_SEED=2``)     3        detailed routing left 2 violations
                                                                  after 96 slew violations (failed)
r24d   seed 3 at ``8edc1c7`` (``make PLACE_SEED=3``)     3        GDS; setup +0.393 ns, hold +0.082 ns
r24e,  trial: the crossings of the gaps with the         3        all three routed clean; see below
f, g   channels also closed, seeds 1, 2 and 3
r24h   ``.ci/run`` on a clean clone of ``089e8d5``,       8        24 passed, 43 min 24 s
       nothing else running
=====  ================================================  =======  ====================================

The cause
---------

The first global route of the release placement read -3.714 ns where the
placement had read -0.013 ns and the seeds -0.18 and -0.46 ns. A probe
that repeats the stage's first global route (flow/global_route.tcl up to
``estimate_parasitics``) and sums each net's route guides against its
half-perimeter found three detours on the worst paths: ``net2086``, 207 um
from end to end, had about 3,500 um of guides, and its driver's output
slew took 2.35 ns; ``net17847`` (603 um) had about 3,500 um. Both ran
along row channel 2 into the middle gap between the columns of ``u_wgt3``
and ``u_wgt4``, where the congestion report put the only overflow (three
gcell edges at (1807.8, 1380.0) um, the top-right corner of ``u_wgt3``).
Repair on those routes then sized 21,071 cells, added 3,430 buffers and
left 2,029 tracks of overflow, and the rounds never recovered.

That gap held 310 cells on the release placement against 231 and 204 on
the two seeds of r22, 17 of them registers and 129 repair buffers, all in
the side-pin strip meant for the drivers of the SRAM side pins. The nets
at the overflowing corner tied those cells to registers in the channels
above and below. The global placer had put them there; legalizing and
repair only followed.

The change (``e748e44``): every gap between two macros of a row is closed
to the global placer by a blockage that is removed before the stage is
saved, so the pin drivers, repair and legalizing may still use the strips.
On the release placement the gap then held 131 cells at placement (taps,
pin drivers, spares and buffers, two registers), placement read +0.294 ns,
and global routing went::

    global routes, round 1: slew and capacitance missed (219 violations), setup missed (-0.136 ns at ss)
    global routes, round 2: slew and capacitance held (0 violations), setup held (+0.350 ns at ss)
    global routes, final: slew and capacitance held (0 violations), setup held (+0.305 ns at ss)
    extracted, round 1: slew and capacitance held (0 violations), setup held (+0.500 ns at ss), hold held (+0.105 ns at ff)
    extracted, round 2: slew and capacitance held (0 violations), setup held (+0.500 ns at ss), hold held (+0.108 ns at ff)

The record run (r24b)
---------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``d8d7a6c``
with an empty build folder: the flow at the pinned 8 threads (about
20 min to GDS), then ``SIGNOFF PASS kyle_rnc: 31 passed; not applicable:
rebuilt, levels, record`` after 76 min, and the own checks. Its final DEF
is r24a's, byte for byte; its SHA-256 is in ``eco/release_1_4.sha256``.
The figures are in ``runs/signoff.csv`` (rows ``kyle_rnc``). From the
report:

=================================  ===========================================
Figure                             r24b
=================================  ===========================================
setup at ss (func / shift)         +0.500 / +15.842 ns
hold at ff (func / shift)          +0.108 / +0.084 ns
setup at tt / ff                   +2.610 / +3.102 ns
recovery / removal at ss           +1.123 / +0.939 ns
power at the workload (tt)         166.1 mW: clock tree 22.35, SRAMs 109.4
                                   (estimate), registers 22.2, logic 12.1,
                                   leakage 0.27
static IR drop                     0.067% VGND (1.20 mV), 0.066% VPWR (1.19 mV)
clock slew at tt                   114 ps (sign-off, at a register)
port skew at ss                    ``core_clk`` 0.177 ns, ``apb_pclk`` 0.007 ns
cells                              66,536 logic cells (67,314 synthesized),
                                   101,042 placed, 12,140 registers
utilization                        58.6% of the core at placement (with
                                   spares), 59.1% final
wire                               7.10 m (met1 2.24, met2 2.09, met3 1.86,
                                   met4 0.91), 882,010 vias
DRC / LVS / antennas / router      0 markers of 236 rules / pass / 0 / 0
frozen against 1.3's frame         ports, pins, pin order, outline: 0 changes
crossings                          720, none unlisted
gate-level simulation              11 runs on each netlist from 3 random
                                   starts and all ones
coverage                           99.0% lines, 97.5% branches
mutants                            27 of 30, 18 of 20 in control
faults                             8 of 8
=================================  ===========================================

Own checks after the sign-off (``make -k`` of the own checks in ``make
signoff``): the floorplan, spare, rules, pin-order, scan-shift, four-state,
clock report, compare-timing (flow and sign-off agree within 1 ps on setup
at ss, +0.500 ns, and hold at ff, +0.108 ns), abstract, views and timing
model checks passed, each with its bad case; ``make equiv`` passed its two
proofs (37 s and 298 s). Two failed:

- ``make closure_report`` at ff: the five worst hold paths (+0.108 ns,
  ``u_frontend.ref_in`` to ``frame_ref``, from the sample registers that
  1.4 gates) belonged to no path group. ``a60f3a2`` adds a front end
  group; on r24b's layout the report and both bad cases then passed (worst
  setup per group: output filter +0.500, lane MAC +0.661, front end
  +1.733 ns; SRAM input slew at most 0.122 ns at ss).
- ``make equiv_bad``: with the settling tick of the second proof the
  planted APB fault ended with no answer (382 s, and 1200 s with the
  budget doubled in ``b05d39f``). ``3feea7c`` starts the second proof from
  ``apb_presetn`` held for one tick of each clock instead; on r24b's
  netlists the proofs then passed in 40 s and 27 s and the fault was found
  in 22 s.

So the record run's own checks did not all pass in the run itself; the
release run is the next whole run that must show them.

Scan chains (flow log of the stitch): 12 chains of 1,011 to 1,012 flops,
chain 6 from ``apb_pclk`` to ``core_clk`` through ``scan_lockup``; wire
13.9 to 43.2 mm a chain. ``make scan_check`` shifted 1,076 or 1,077 bits
through each with none wrong.

The tree on the release layout
------------------------------

``make clock_report`` (all ``core_clk`` sinks with the 30 SRAM clock pins,
extracted), against 1.3's figures and the bands of the integration notes:

==========  ======  ======  ======  ======  ======  ========  ==================
Clock       Corner  Min     Mean    Max     Skew    Max slew  1.3 mean (band)
==========  ======  ======  ======  ======  ======  ========  ==================
core_clk    ss      3.810   3.988   4.115   0.306   236 ps    3.998 (3.90-4.00)
core_clk    tt      2.103   2.215   2.320   0.216   140 ps    2.225
core_clk    ff      1.376   1.451   1.513   0.137   101 ps    1.455 (1.405-1.505)
apb_pclk    ss      3.985   4.064   4.071   0.086   148 ps    4.082 (3.982-4.182)
apb_pclk    tt      2.200   2.249   2.254   0.054   96 ps     2.259
apb_pclk    ff      1.459   1.496   1.500   0.041   73 ps     1.503 (1.453-1.553)
==========  ======  ======  ======  ======  ======  ========  ==================

Tree cells under ``core_clk``: 1,875, in 6 to 10 stages (953 ``clkbuf_16``,
286 ``clkbuf_8``, 226 ``clkbuf_4``, 114 ``clkbuf_2``, 4 ``clkbuf_1``, 164
delay cells and 128 clock gates and copies: 69 ``sdlclkp_4``, 12
``sdlclkp_2``, 47 ``sdlclkp_1``); under ``apb_pclk`` 31. In 1.3 sign-off
counted 1,679 clock cells, 1,252 of them ``clkbuf_16`` (r20).

Clock power
-----------

``make clock_power`` on sign-off's power run of r24a (the same layout as
r24b): 22.35 mW in 1,906 clock cells at the workload, against 29.99 mW in
1.3 (r20) and the 22.7 mW of 1.1.

=========================  =====  ========  =====  =========  ========  ============
Level                      Cells  Internal  Wire   Sink pins  Total mW  1.3 (r20)
=========================  =====  ========  =====  =========  ========  ============
trunk                      1      0.02      0.10   0.03       0.15      0.16
quadrant drivers           10     0.19      0.87   0.13       1.19      1.23
branch drivers             52     0.99      2.86   0.20       4.05      3.14
ungated tap roots          30     0.15      0.01   0.03       0.19      0.45
delay cells                319    1.03      0.35   0.20       1.58      1.23
``apb_pclk`` plan          3      0.03      0.04   0.00       0.08      0.07
gates and gate copies      128    0.48      0.02   0.04       0.54      0.22
builder, inner buffers     302    1.45      1.28   0.83       3.56      7.50
builder, leaf buffers      1061   5.20      2.30   3.52       11.02     15.98
=========================  =====  ========  =====  =========  ========  ============

By size: 971 ``clkbuf_16`` take 17.53 mW (1.3: 1,252 and 26.96 mW),
``clkbuf_8`` 2.04, ``clkbuf_4`` 1.30, ``clkbuf_2`` 0.41, gates and delay
cells 1.09. By gating: 1,338 ``core_clk`` sinks stay on ungated roots
(1.3: 2,653); the SRAM bank gates were enabled in 0.6% to 41.7% of the
workload's cycles, the front end's sample and frame gates in 0.1%, the bin
stage's spectrum gate in 0.4%; the lane gate's 4,140 registers in 10.2%
(1.67 mW of tree below its 21 copies) and the output filter gate's 5,154
in 42.7% (7.72 mW below 28 copies). The tree above the gates and on the
ungated roots takes 11.56 mW (1.3: 20.56 mW).

Worst paths read with plain latency
-----------------------------------

``make worst_paths`` on r24a (func, ss, extracted):

==  ======  ===============  ===============  ==============  ========  ======
#   Slack   Launch           Capture          Common pin      Derate    CRPR
            derated / plain  derated / plain                  unshared  credit
==  ======  ===============  ===============  ==============  ========  ======
1   +0.500  4.266 / 4.062    3.826 / 4.027    ``ctsplan_T0``  0.344     0.061
2   +0.535  4.266 / 4.062    3.826 / 4.028    ``ctsplan_T0``  0.344     0.061
3   +0.576  4.266 / 4.062    3.826 / 4.028    ``ctsplan_T0``  0.344     0.061
4   +0.587  4.193 / 3.993    3.787 / 3.986    ``ctsplan_T0``  0.338     0.061
5   +0.594  4.266 / 4.062    3.825 / 4.026    ``ctsplan_T0``  0.344     0.061
6   +0.598  4.180 / 3.981    3.791 / 3.991    ``ctsplan_T0``  0.338     0.061
7   +0.612  4.105 / 3.910    3.836 / 4.038    ``ctsplan_T0``  0.337     0.061
8   +0.615  4.266 / 4.062    3.827 / 4.029    ``ctsplan_T0``  0.344     0.061
9   +0.616  4.266 / 4.062    3.827 / 4.028    ``ctsplan_T0``  0.344     0.061
10  +0.620  4.132 / 3.935    3.774 / 3.972    ``ctsplan_T0``  0.335     0.061
==  ======  ===============  ===============  ==============  ========  ======

All ten run inside the output filter (``g_ref[*].sample`` or ``tag_word``
to ``part_*`` and ``update_delta``) and part at the trunk. Plain launch
and capture lie within 0.13 ns of each other (path 1: 35 ps); the derates
charge about 0.34 ns on the 3.4 ns of tree below the trunk. Sharing the
quadrant driver of the capture branch (``ctsplan_QSE0``) would give back
about 0.086 ns, and the output filter gate's copy about 0.15 ns; no change
was made for it.

Placement seeds
---------------

r24c and r24d built seeds 2 and 3 with the same commit's flow (the seed
alone changed, ``make PLACE_SEED=N`` at 3 threads). A first try at
``d8d7a6c`` set ``PLACE_SEED`` in the environment, which the Makefile
overrides, and the stamp of global placement did not hold the seed, so
both builds placed seed 1 again (their global placements equalled r24a's);
``8edc1c7`` puts the seed into that stamp, and r24c and r24d are the
builds after it.

=============================  =================  ==================  ============
Figure                         Seed 2 (r24c)      Seed 3 (r24d)       Target
=============================  =================  ==================  ============
global routes                  45 edges over at   0 over, 0 slew
                               the first route,   violations
                               108 slew
                               violations left
routed                         2 router           setup +0.393,
                               violations after   hold +0.082 ns
                               the first repair
                               round: failed
``core_clk`` ss mean / skew    not extracted      3.940 / 0.351 ns    3.90-4.00 / <= 0.35
                               (tree stage
                               estimate 4.143)
``core_clk`` ff mean / skew                       1.435 / 0.158 ns    1.405-1.505
clock slew at tt                                  134 ps              <= 150 ps
``apb_pclk`` ss / ff mean                         4.097 / 1.503 ns
=============================  =================  ==================  ============

Seed 2 overflowed at the same corner, (1794.0, 1380.0) um: with the gaps
closed, the cells that the placer had put into the strips stand at the
mouths of the channel instead, and on this seed the crossing of the
middle gap with row channel 2 held 1,426 cells against 1,336 on the
release placement. Its tree followed: the branch means on global routes
spread from 4.294 to 4.726 ns. On the r22 flow (gaps open) the same seed
had routed clean. The gap closure therefore mends the release placement
and seed 3 but not every placement.

Trial: the crossings closed as well (r24e to r24g)
--------------------------------------------------

The same blockages, extended over the crossing of each gap with the
channel above it where both rows have macros (8 crossings), at 3 threads
for seeds 1, 2 and 3. This is a trial on a clone, not on main:

=============================  ===============  ===============  ===============
Figure                         Seed 1 (r24e)    Seed 2 (r24f)    Seed 3 (r24g)
=============================  ===============  ===============  ===============
global routes, final           0 violations,    0 violations,    0 violations
                               +0.483 ns        +0.359 ns
routed: setup / hold           +0.446 / +0.102  +0.390 / +0.101  +0.546 / +0.096
``core_clk`` ss mean / skew    4.057 / 0.321    4.079 / 0.326    3.959 / 0.299
``core_clk`` ff mean / skew    1.474 / 0.153    1.482 / 0.137    1.443 / 0.150
clock slew at tt               143 ps           145 ps           within 150 ps
=============================  ===============  ===============  ===============

All three routed clean with skew under 0.35 ns, but the mean at ss rose
over 4.0 ns on two of them, and seed 2's setup (+0.390 ns) is under 1.3's
+0.416 ns. It is the lead for placing any seed, not yet a plan that holds
every figure, so release 1.4 keeps the r24b flow.

Sign-off excerpt
----------------

The verdict lines of r24b (``build/kyle_rnc/logs/signoff.log``), notes left
out, long lines folded::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  bench        15 of 15 items passed, 239 s
    PASS  coverage     3 of 3 items passed, 437 s
    PASS  crossings    6 of 6 items passed, 461 s
    PASS  placement    4 of 4 items passed, 551 s
    PASS  frozen       4 of 4 items passed, 665 s
    PASS  grid         7 of 7 items passed, 670 s
    PASS  antenna      1 of 1 items passed, 918 s
    PASS  parasitics   3 of 3 items passed, 1339 s
    PASS  electrical   19 of 19 items passed, 1340 s
    PASS  slack        48 of 48 items passed, 1345 s
    PASS  corners      12 of 12 items passed, 1349 s
    PASS  power        4 of 4 items passed, 1350 s
    PASS  macros       7 of 7 items passed, 1480 s
    PASS  exceptions   3 of 3 items passed, 2173 s
    PASS  constrained  19 of 19 items passed, 2174 s
    PASS  clocks       16 of 16 items passed, 2174 s
    PASS  sdc          23 of 23 items passed, 2175 s
    PASS  ir           2 of 2 items passed, 2512 s
    PASS  gatesim      22 of 22 items passed, 2548 s
    PASS  routing      6 of 6 items passed, 2576 s
    PASS  equiv        6 of 6 items passed, 2688 s
    PASS  lvs          10 of 10 items passed, 2720 s
    PASS  mutants      2 of 2 items passed, 3490 s
    PASS  rtl          7 of 7 items passed, 3811 s
    PASS  drc          3 of 3 items passed, 4538 s
    N/A   levels       no macro is a hardened block with a gds and no 
        netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 679 s
    N/A   record       15 figures were written to runs/signoff.csv, not 
        compared
    figures: bench_hop_cycles=19990 bench_speaker_latency=542 
        synth_cells=67314 die_area_um2=9.3106e+06 core_area_um2=9.0522e+06 
        cell_area_um2=1.0187e+06 wire_length_um=7.0991e+06 power_mw=166.1 
        period_ns=9.433 setup_slack_ns=0.50005 hold_slack_ns=0.084417 
        timed_endpoints=71915 exceptions=10 excepted_endpoints=430 
        max_delays_ns=9.433
    SIGNOFF PASS kyle_rnc: 31 passed; not applicable: rebuilt, levels, 
        record

CI alone (r24h)
---------------

``.ci/run`` with an empty ``HOME`` on a clean clone of ``089e8d5`` with an
empty build folder, with nothing else running on the machine: 24 passed,
0 failed, in 2,604 s (43 min 24 s). Its path: the flow to GDS at 8 threads
ends at 1,474 s (1,355 s for the stages after placement), and the layout
sign-off subset takes 1,125 s after it; the function checks (1,638 s) run
beside the flow. The second equivalence proof took 95 s with its bad case
37 s. The CI machine took 5,035 s for the previous landing attempt.

Not run: the release run (``signoff run --release`` from a clean checkout
at the start of a session) and sign-off's power check on the seeds.
