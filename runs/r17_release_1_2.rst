r17: release 1.2, a new layout of the 1.1 function
====================================================

Release 1.2 keeps the 1.1 function, ports, pins, pin order and outline and
changes the base layers: the planned clock tree of r16 with the trunk at
twice the routing spacing, 142 groups of spare cells, the ``ID`` revision
on tie cells, and a flow that times func and shift as sign-off does.

Runs
----

- r17a: ``make THREADS=7 signoff SIGNOFF_ARGS=--record`` from a clean
  checkout of ``6c2497b`` with an empty build folder. ``SIGNOFF PASS
  kyle_rnc``, 31 checks passed (``frozen``, ``faults`` and ``goals`` among
  them), ``rebuilt``, ``levels`` and ``record`` not applicable. Every own
  check passed after it but ``make equiv`` (see Equivalence). The figures
  went into ``runs/signoff.csv`` at ``1fd2ea1``.
- r17b: a seed study. The same commit with ``place_seed`` 2 (global
  placement, scan stitching and placement repair from the same floorplan,
  so the clock plan is unchanged), routed and extracted, for the stability
  of the tree. It was built while the port-buffer fix of ``6c2497b`` was
  not yet in, which changes repair on the APB ports and not the tree.
- r17c: the release run on a clean checkout, with the release bars (see
  Release run below).
- r17d: ``make eco ECO_PATCH=eco/revision/netlist.tcl`` on the r17 layout,
  a trial of the ECO stage and of the revision cells, not released.

Sign-off of r17a::

    PASS  lock  design  size  structure  bench  coverage  crossings  equiv
    PASS  placement  frozen (4 of 4: ports, pins, pin_order, outline: 0 changes)
    PASS  grid  antenna  macros  parasitics  electrical  slack  corners  power
    PASS  exceptions  constrained  clocks  sdc  ir  gatesim  routing  lvs
    PASS  mutants  rtl  drc (4,494 s)  goals  faults (4 of 4)
    SIGNOFF PASS kyle_rnc: 31 passed; not applicable: rebuilt, levels, record

Clock tree
----------

Over all 11,950 ``core_clk`` sinks with the 30 SRAM clock pins, from ``make
clock_report`` on the extracted final layout, against 1.1 (r15a, registers
only, which is how its report counted):

==========================  ==================  ==================  ===================
Figure                      1.1 (r15a)          1.2 (r17a)          r17b (seed 2)
==========================  ==================  ==================  ===================
ss min / mean / max         5.480/5.655/6.009   3.839/3.998/4.163   3.699/3.982/4.235
ss skew                     0.529               0.324               0.536
ff min / mean / max         1.999/2.068/2.154   1.392/1.455/1.526   1.328/1.451/1.535
ff skew                     0.155               0.134               0.207
clock slew at tt, worst     137 ps              106 ps              110 ps
tree cells under core_clk   2,218 (stock tree,   1,642               not counted
                            r16 placement)
stages, pin to sink         14 to 19 (same)     7 to 10             not counted
apb_pclk ss mean / skew     5.832/0.062         4.082/0.075         4.164/0.090
apb_pclk ff mean / skew     2.116/0.028         1.503/0.026         1.526/0.039
clock power (workload, tt)  22.7 mW             30.0 mW             not run
==========================  ==================  ==================  ===================

Insertion at ss fell by 1.66 ns and skew by 0.2 ns. The mean meets the
4.0 ns target by 2 ps, and moved by 0.016 ns between the two placements.
The skew of r17b, 0.536 ns, misses the 0.35 ns target: the skew follows the
builder's subtrees and the balance of each placement, which the plan does
not hold, so the skew target is met by the release layout, not by the plan
alone. Clock power is sign-off's group of tree cells with their output
nets; it rose by 7 mW because the tree's cells are larger (1,228 of them
``clkbuf_16``, which also drive the SRAM leaves) though fewer. Tree cells
by kind in r17a: ``clkbuf_16`` 1,228, ``clkbuf_8`` 153, ``clkbuf_4`` 108,
``clkbuf_2`` 33, ``clkbuf_1`` 4, delay cells 67, gate copies 48 and one
``clkinv_1``.

The tree has 50 taps, 10 quadrant drivers, 50 branch drivers, 41 ungated
roots, 21 copies of the lane gate and 27 of the output-filter gate, and 89
root nets for the builder. The trunk, at twice the spacing, breaks no slew
limit on the extracted layout, where r16's reached 0.77 ns. The shift
balance added 11 delay cells at the root of ``apb_pclk``.
``doc/clock_tree.png`` shows the trunk, branches and taps.

Timing
------

Setup at ss and hold at ff by group, extracted, from ``make
closure_report`` (the layout tool's timer); sign-off read +0.415948 ns and
+0.084508 ns, and ``make compare_timing`` found the two within 1 ps:

==============  ===========  ===========  ==========  ==========
Group           Setup 1.1    Setup 1.2    Hold 1.1    Hold 1.2
==============  ===========  ===========  ==========  ==========
SRAM read       +0.932       +1.399       +4.902      +4.914
SRAM write      +1.487       +1.251       +0.226      +0.295
port            +1.226       +2.527       +0.065      +0.117
crossing        +0.317       +1.224       +0.168      +0.084
APB             +8.413       +8.360       +0.238      +0.249
output filter   +0.105       +0.607       +0.052      +0.112
lane MAC        +0.222       +0.415       +0.131      +0.117
==============  ===========  ===========  ==========  ==========

The ten worst setup paths at ss, with the clock arrival at the launching
and the capturing register (ns):

===  =============  ======  =======  =======  ======================================================
#    Group          Slack   Launch   Capture  Startpoint, endpoint
===  =============  ======  =======  =======  ======================================================
1    lane MAC       +0.415  4.209    3.773    ``op_code_line[3][0]`` to ``g_lane[2].q_re[0]``
2    lane MAC       +0.474  4.209    3.739    ``op_code_line[3][0]`` to ``g_lane[2].q_re[12]``
3    lane MAC       +0.497  4.209    3.739    ``op_code_line[3][0]`` to ``g_lane[2].q_re[14]``
4    lane MAC       +0.525  4.209    3.751    ``op_code_line[3][0]`` to ``g_lane[2].q_re[13]``
5    lane MAC       +0.530  4.209    3.740    ``op_code_line[3][0]`` to ``g_lane[2].q_re[9]``
6    lane MAC       +0.534  4.209    3.740    ``op_code_line[3][0]`` to ``g_lane[2].q_re[11]``
7    lane MAC       +0.541  4.311    3.863    ``g_lane[1].q_re[3]`` to ``g_lane[1].ri_low[20]``
8    lane MAC       +0.550  4.209    3.739    ``op_code_line[3][0]`` to ``g_lane[2].q_re[5]``
9    lane MAC       +0.559  4.255    2.002    ``history_select0`` to the lane gate copy at ``C3B4a``
10   lane MAC       +0.565  4.209    3.739    ``op_code_line[3][0]`` to ``g_lane[2].q_re[6]``
===  =============  ======  =======  =======  ======================================================

Every path of the ten launches about 0.45 ns after it captures: the
engine's control registers sit on the ungated branch of a strip tap, the
lane registers behind a copy of the lane gate, and the two branches differ
by that much after the balance. Path 9 is a gate enable, captured at the
gate's own clock pin (2.0 ns). In r10 the worst path launched 0.53 ns late
as well (r12), with about 1.6 ns more insertion on both sides, so the same
skew now costs less OCV. The worst hold paths at ff
are the removal checks of the APB reset synchronizer's output
(+0.084 ns). Shift: setup +15.766 ns at ss, hold +0.086 ns at ff.

Other figures
-------------

=================================  ==============  ==============
Figure                             1.1 (r15a)      1.2 (r17a)
=================================  ==============  ==============
Setup slack, sign-off, ss          +0.106 ns       +0.416 ns
Hold slack, sign-off, ff           +0.052 ns       +0.085 ns
Power, workload at tt              238.8 mW        247.3 mW
of which SRAMs (estimate)          178.1 mW        178.1 mW
of which clock tree                22.7 mW         30.0 mW
IR drop VPWR / VGND                0.096 / 0.092%  0.096 / 0.092%
Logic cells (sign-off ``size``)    67,269          66,885
Spare cells and their ties         none            1,562 and 710
Placed cells (sign-off)            105,231         101,419
Cell area                          1,002,775 um2   1,028,008 um2
Utilization, final                 59%             59.2% (58.9% without spares)
core_clk port skew, ss             0.068 ns        0.158 ns
SRAM input slew, worst (din0)      0.128 ns        0.134 ns
DRC markers, LVS                   0, pass         0, pass
Router DRC, antennas               0, 0            0, 0
=================================  ==============  ==============

SRAM input slew at ss by class in r17a: din0 0.134, addr0 0.125, addr1
0.127, wmask0 0.117, csb0 0.094, csb1 0.086, web0 0.096 ns, under the
flow's 0.15 ns. The placed count is sign-off's, without taps and fill.
1.1's clock power comes from a run of sign-off's power check alone on the
1.1 layout rebuilt at ``f96bc75``, the v1.1 tag (its final DEF matched
``eco/release_1_1.sha256``), since r15a's report gave no split.

Spares and revision
-------------------

``make check_spares`` found all 1,562 spares in place, inputs on spare
tie nets and outputs open, and failed the planted copy on exactly its three
faults (one removed, one moved, one output connected). The eight revision
tie cells are in the final netlist, each with one output on the ``ID`` read
logic and the other open. In r17d the ECO stage moved bit 1's load from
the low output of its tie cell to the high output, so ``ID.REVISION``
would read 0x03. The stage added, removed, moved and resized no cell,
rerouted the two nets whose pins changed, and its repair rounds ended with
slew, capacitance, setup (+0.415 ns at ss) and hold (+0.084 ns at ff) held
on the extracted layout. The changed netlist was not simulated and had no
sign-off run.

Equivalence
-----------

In r17a ``make equiv`` ran its single proof of the final netlist against
the RTL, which had passed at ``ab48f96``, before the planned tree::

    diagnosis: registers without partner (clock gates): candidate
      u_engine.u_lane_gate.u_gate_tapC2B1b ... and 42 more
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 598 compare points are
      not decided: _5063_[12]@1 ...
    EQUIV FAIL: INCONCLUSIVE (exit 2): no answer within the budget

The undecided points are registers of the lane multipliers (``_5063_`` is
``g_lane[0].ii_high``), which the proof settles only through the ladder of
synthesis stages, and the 46 gate copies, which have no partner in those
stages, broke the ladder. Holding the gates as enables and allowing cloned
gates each left 600 to 700 points open after 600 s. Split in two, the
synthesized netlist against the RTL (with the stages) took 31 s and the
final netlist against the synthesized one 15 s, both in mode replace,
which composes. ``make equiv`` runs the two from ``7bfceb2``, and both
passed on the r17a layout; ``make equiv_bad`` caught its planted gate in
the second proof in 14 s. Sign-off's own ``equiv`` and ``rtl`` checks
passed in r17a as they stood.

Release run
-----------

A clean clone made at ``6c2497b`` with an empty build folder built the
layout with ``make THREADS=7 route``; its final DEF equalled r17a's
(SHA-256 ``07288dad...``, now in ``eco/release_1_2.sha256``). The clone
then moved to ``1fd2ea1``, which adds only the recorded figures and that
file, and ran ``signoff run signoff/kyle_rnc.toml -j 8 --release``::

    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed, 4837 s
    PASS  faults       4 of 4 items passed, 203 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kyle_rnc: 32 passed; not applicable: rebuilt, levels

It then moved to ``7bfceb2`` (the two-proof ``make equiv`` and documents)
and ran every own check of ``make signoff``: all passed, ``make equiv``
in 37 s and 17 s, and ``make compare_timing`` found flow and sign-off
within 1 ps. This is not one ``make signoff --release``: the DRC deck alone
ran 81 minutes, and a second clean rebuild did not fit the time.

CI
--

A clean clone of ``1fd2ea1`` ran ``make ci`` at 4 threads with an empty
HOME while the release run r17c used 8 more cores: 23 steps passed in
47 min 51 s and ``equivalence`` failed, as in r17a. CI was not timed on a
machine to itself, which ``tb/pending`` lists. An earlier CI run at
``ab48f96``, before the planned tree, failed ``signoff_layout`` on the
``frozen`` check (the core had come out 1.84 um narrower than 1.0's) and
on unbuffered APB data inputs; ``3cc2956`` and ``6c2497b`` fixed both.

What was not checked
--------------------

- The skew target is met by the release layout only; another placement
  seed gave 0.536 ns (r17b).
- The mean insertion meets 4.0 ns by 2 ps; a change of the tree's
  settings or of the floorplan will move it over.
- Equivalence and the RTL check hold ``scan_en`` at 0, so the gate copies'
  ``SCE`` connections are covered by the shift simulation (``make
  scan_check``) and shift timing only.
- Spare flops are on no chain, so scan does not test them, and no check
  proves that a spare's function is what the integration notes say; the
  tie levels are checked by the spare check, not simulated.
