r18: release 1.3, the hold after a mute on metal alone
======================================================

Release 1.3 extends the loudspeaker hold to the commits of the two hop ends
after the last muted frame and sets ``ID.REVISION`` to 0x02, as a
metal-only ECO on the routed 1.2 layout. Make rebuilds 1.2 from the frozen
sources, checks its final DEF against ``eco/release_1_2.sha256``, and runs
``flow/eco.tcl`` with ``eco/mute_hold/netlist.tcl`` on it.

Runs
----

- r18t: seven trials of the netlist patch on the 1.2 layout, each through
  the ECO stage to extracted timing in func and shift (below).
- r18a: ``signoff run signoff/kyle_rnc_1_3.toml --record`` on the layout
  that ``make route`` built at ``e9101b3`` with the later patch changes of
  ``def161e`` (the same ECO stage, patch and RTL as the release); it wrote
  the figures to ``runs/signoff.csv``. Every own check passed on that
  layout.
- r18b: the release run, a clean clone of ``17807e7`` with an empty build folder
  (a real folder, not a link) ran ``make THREADS=8 route`` in 24 min 5 s:
  1.2 rebuilt at 7 threads and matched ``eco/release_1_2.sha256``, and the
  ECO gave a final DEF equal to r18a's (``eco/release_1_3.sha256``). After
  the record was committed (``5af1419``) and pulled into the clone,
  ``signoff run signoff/kyle_rnc_1_3.toml --release`` ran on that build,
  with every own check beside it. It was not one ``make signoff
  --release``: the release bars compare with the record, which must come
  from a run of its own, and a second whole run after r18a did not fit the
  session. Result: the release run r18b (``signoff run --release`` at ``5af1419`` on a clean clone's rebuild, whose final DEF equals r18a's) gave ``SIGNOFF PASS kyle_rnc_1_3`` with 32 checks passed (``record`` 17 of 17 and ``faults`` 8 of 8 among them) and nothing open, and every own check passed on that build (``make compare_timing`` within 1 ps); it took 74 min after the 24 min rebuild (``runs/r18_release_1_3.rst``).

The 1.2 layout used by both is r17a's: its final DEF matched
``eco/release_1_2.sha256`` before every ECO.

Trials of the patch
-------------------

Only one spare group (g047) lies within 200 um of the sequencer's mute
registers; the next three are 250 to 330 um away, and the frame number
registers are 500 um south. The trials found what each long net needs:
at ss, a spare gate or flop drives about 45 fF within the 0.75 ns slew
limit (about 130 um of wire), a ``buf_4`` about 150 fF (about 400 um).

====  ===========================================================  =========================================
Run   Patch                                                        Result on the extracted layout
====  ===========================================================  =========================================
T1    groups by distance, ``mute_seen`` from ``frame_accept`` and  91 slew violations, setup -2.112 ns:
      ``spk_mute``, one buffer on the hop end                      ``frame_accept``'s flop drove 1.5 mm
T2    ``mute_seen`` from the inverter of the frame copy, buffers   24 violations, setup held
      on the holds and the OR results
T3    ORs beside the sequencer, hop end through two buffers        9 violations: hop end to the north-east
                                                                   groups 183 fF, 0.887 ns
T4    T3 with the long nets at twice the spacing                   the same net 198 fF, 0.953 ns
T5    T3 with the long nets on met3 and met4                       194 fF, 0.910 ns
T6    loudspeaker 3's OR at the update stage, its group's buffer   0 violations; the OR's path 0.375 ns
      on the hop end
T7    loudspeaker 0's OR at the update stage, ORs by strength,     0 violations; the OR's path 0.70 ns
      one scan-enable leaf a new flop
====  ===========================================================  =========================================

With every OR ahead of the commit copy, the three far groups need a buffer
each for their holds and the hop end needs three (the trunk from the front
end and two branches), one more than the five groups in reach hold. T7
frees the buffer of loudspeaker 0's group by joining its hold at the update
stage, beside that group, at the cost of an OR on an update-stage path that
had 1.29 ns of slack (1.04 ns for loudspeaker 3 in T6). The 1 ns aim for
the new logic is missed there (``tb/pending``, ``new_logic_setup``). The
RTL patch states the same split (``HOLD_IN_COPY``), so that the netlist is
equal to it.

The ECO
-------

From ``reports/eco_spares.rpt`` and ``eco_changes.rpt`` of the release
layout:

=================================  ====================================================
Item                               Release 1.3
=================================  ====================================================
Spares used                        41 of 1,562 in g046, g047, g051, g057, g063: 12
                                   ``sdfrtp_1``, 9 ``mux2``, 5 ``mux4``, 4 ``and2b``,
                                   2 ``or2``, 2 ``a21o``, 2 ``a32o``, 5 ``buf_4``;
                                   42 to 275 um from the logic they join
Tie cells                          bits 0 and 1 of ``ID.REVISION`` moved between the
                                   outputs of their own ``conb_1``; four spare ties
                                   give their ``HI`` output to inputs held high
Cells added, removed, moved,       0, 0, 0, 0 (fill unchanged)
resized
Nets with changed pins             113
Nets rerouted (sign-off)           455, bound 565
Mask layers that differ            mcon, met1, via, met2, via2, met3, via3, met4
                                   (``make mask_layers``)
Clock leaf nets of the new flops   ``clknet_leaf_8_ctsplan_UC2B2a_net`` (g047),
                                   ``clknet_leaf_6_ctsplan_UC2B2a_net`` (g051),
                                   ``clknet_leaf_21_ctsplan_UC2B2a_net`` (g057),
                                   ``clknet_leaf_7_ctsplan_UC2B2b_net`` (g063),
                                   all under ungated roots (``ctsplan_U*``), which
                                   run in every cycle, so at every commit start
Scan chains                        5: 1,009 to 1,018; 8: 1,009 to 1,012; the other ten
                                   unchanged (1,009 or 1,010); shift simulation passes
=================================  ====================================================

Sign-off of r18a::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  bench        15 of 15 items passed, 217 s
    PASS  crossings    6 of 6 items passed, 414 s
    PASS  equiv        6 of 6 items passed, 428 s
    PASS  coverage     3 of 3 items passed, 486 s
    PASS  antenna      1 of 1 items passed, 498 s
    PASS  grid         7 of 7 items passed, 753 s
    PASS  frozen       7 of 7 items passed, 789 s
    PASS  macros       7 of 7 items passed, 790 s
    PASS  placement    4 of 4 items passed, 945 s
    PASS  parasitics   3 of 3 items passed, 959 s
    PASS  electrical   19 of 19 items passed, 959 s
    PASS  slack        48 of 48 items passed, 962 s
    PASS  corners      12 of 12 items passed, 964 s
    PASS  power        4 of 4 items passed, 1545 s
    PASS  exceptions   3 of 3 items passed, 1710 s
    PASS  constrained  19 of 19 items passed, 1710 s
    PASS  clocks       16 of 16 items passed, 1711 s
    PASS  sdc          23 of 23 items passed, 1711 s
    PASS  routing      6 of 6 items passed, 1812 s
    PASS  ir           2 of 2 items passed, 2114 s
    PASS  gatesim      22 of 22 items passed, 2356 s
    PASS  lvs          10 of 10 items passed, 2541 s
    PASS  rtl          7 of 7 items passed, 3008 s
    PASS  mutants      2 of 2 items passed, 3054 s
    PASS  drc          3 of 3 items passed, 4548 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 551 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kyle_rnc_1_3: 31 passed; not applicable: rebuilt, levels, record

Timing
------

Sign-off read +0.415882 ns of setup at ss and +0.084508 ns of hold at ff
in func (1.2: +0.415948 and +0.084508), and +15.766 ns and +0.086 ns in
shift. ``make compare_timing`` found the flow's figures within 1 ps. By
group, from ``make closure_report``:

==============  ===========  ===========  ==========  ==========
Group           Setup 1.2    Setup 1.3    Hold 1.2    Hold 1.3
==============  ===========  ===========  ==========  ==========
SRAM read       +1.399       +1.399       +4.914      +4.914
SRAM write      +1.251       +1.196       +0.295      +0.295
port            +2.527       +2.530       +0.117      +0.117
crossing        +1.224       +1.217       +0.084      +0.084
APB             +8.360       +8.360       +0.249      +0.249
output filter   +0.607       +0.607       +0.112      +0.112
lane MAC        +0.415       +0.415       +0.117      +0.117
==============  ===========  ===========  ==========  ==========

The ten worst setup paths are those of 1.2, with the same slacks and clock
arrivals (launch 4.209 ns on the ungated branch, capture 3.74 to 3.77 ns
behind the lane gate for nine of them; path 7 launches at 4.311 and
captures at 3.863; path 9 ends at a lane gate copy, captured at 2.002 ns).
They still launch about 0.45 ns after they capture, which the base layers
set. The worst setup path through a used spare is the OR of loudspeaker 0
at the update stage::

    Startpoint: u_seq.commit_spk_mute[0]$_DFFE_PP0P_
    Endpoint:   u_outfilt.g_ref[0].update_delta[16]$_DFF_PP0_
    through spare_g063_06 (or2_1)        slack +0.701 ns at ss (1.2: +1.290 ns)

All other paths through new cells have more than 3 ns. The SRAM write
group lost 55 ps on a rerouted neighbour net.

Clocks
------

``make clock_report`` now counts every spare flop on a clock net as a
sink; in 1.2 it counted none, and counts none in 1.2's layout now.

==========================  ==================  ==================
Figure                      1.2 (r17a)          1.3 (r18a)
==========================  ==================  ==================
core_clk sinks              11,920              11,932
ss mean / skew              3.998 / 0.324       3.998 / 0.324
ff mean / skew              1.455 / 0.134       1.455 / 0.135
clock slew at tt, worst     106 ps              106 ps (sign-off 105 ps)
new flops, offset at ss     (none)              +0.046 to +0.097 ns
apb_pclk ss mean / skew     4.082 / 0.075       4.082 / 0.075
clock power (workload, tt)  30.0 mW             30.0 mW
==========================  ==================  ==================

The pin latency of ``u_wgt3.u_macro/clk0`` at ss rose from 4.060 to
4.092 ns, since its leaf net was rerouted with a new sink.

Other figures
-------------

=================================  ==============  ==============
Figure                             1.2 (r17a)      1.3 (r18a)
=================================  ==============  ==============
Power, workload at tt              247.3 mW        247.4 mW
of which SRAMs (estimate)          178.1 mW        178.1 mW
of which clock tree                30.0 mW         30.0 mW
IR drop VPWR                       0.096%          0.096%
Logic cells (sign-off ``size``)    66,885          66,729
Synthesized cells (sign-off)       67,740          67,485 (resynthesized 1.3 RTL)
Placed cells                       101,419         101,419
Cell area                          1,028,008 um2   1,028,008 um2
Wire length                        7.02 m          7.02 m (+0.2%)
Utilization, final                 59.2%           59.2%
SRAM input slew, worst (din0)      0.134 ns        0.134 ns
Scan chains                        1,009 to 1,010  1,009 to 1,018
DRC markers, LVS                   0, pass         0, pass
Router DRC, antennas               0, 0            0, 0
Coverage, lines / branches         98.9 / 97.2%    99.0 / 97.5%
Mutants                            27 of 30        27 of 30 (20 of 20 control)
Faults planted                     4 of 4          8 of 8
CI                                 47 min 51 s     41 min 22 s alone (r19)
=================================  ==============  ==============

The bench's closed-loop ``unmute`` case fails on the 1.2 RTL with 35 failed
checks (``doc/verification.rst``, Release 1.3) and passes on 1.3 at RTL and
on both netlists.

Not run or open
---------------

- CI took 41 min 22 s on a machine to itself, against the 30-minute aim
  (r19, ``runs/r19_ci_alone.rst``; ``tb/pending``, ``ci_time_alone``).
- The 1 ns aim for the new logic's setup slack (``new_logic_setup``).
- No second placement seed: 1.3 keeps 1.2's base layers, so r17b's
  0.536 ns skew stands for them.

