r15: the loudspeaker mute as an ECO, and release 1.1
=====================================================

The RTL and bench changes of r14 went onto the routed 1.0 layout as an ECO
(``flow/eco.tcl`` with ``eco/spk_mute/netlist.tcl``). Two whole runs judged
it, each from a clean checkout beside the lock folder with an empty build
folder, at 8 threads:

- r15a, ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` at ``8897a2f``:
  ``SIGNOFF PASS kyle_rnc_1_1``, 31 checks passed (``rebuilt``, ``levels``
  and ``record`` not applicable), and the figures went to
  ``runs/signoff.csv`` (``a4c415b``). Every own check passed after it.
- r15, ``make THREADS=8 signoff SIGNOFF_ARGS=--release`` at ``a4c415b``:
  the sign-off with the release bars, so that nothing may be open and the
  figures must match the record: ``SIGNOFF PASS kyle_rnc_1_1``, 32 checks
  passed (``lock``, ``frozen``, ``goals``, ``faults`` and ``record`` among
  them), ``rebuilt`` and ``levels`` not applicable. Every own check
  passed after it, the view checks on the views written from the same
  build among them, and the whole target took 88 minutes.

In both, ``make`` first rebuilt release 1.0 from ``rtl/`` and the flow as
released, found its final DEF equal to the released one
(``eco/release_1_0.sha256``, ``9acda0da...``), synthesized the patched RTL
as the reference of the equivalence runs, and ran the ECO on the 1.0
database.

Report of r15, as printed::

    signoff 1.6d: kyle_rnc_1_1 (block, sky130hd); logs in build/signoff/kyle_rnc_1_1
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  bench        12 of 12 items passed, 92 s
    PASS  crossings    6 of 6 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  coverage     3 of 3 items passed, 305 s
    PASS  grid         7 of 7 items passed, 305 s
    PASS  antenna      1 of 1 items passed, 355 s
    PASS  placement    4 of 4 items passed, 393 s
    PASS  frozen       7 of 7 items passed, 492 s
    PASS  parasitics   3 of 3 items passed, 528 s
    PASS  electrical   19 of 19 items passed, 529 s
    PASS  slack        48 of 48 items passed, 532 s
    PASS  corners      12 of 12 items passed, 533 s
    PASS  macros       7 of 7 items passed, 610 s
    PASS  exceptions   3 of 3 items passed, 844 s
    PASS  clocks       16 of 16 items passed, 844 s
    PASS  constrained  19 of 19 items passed, 844 s
    PASS  sdc          23 of 23 items passed, 844 s
    PASS  routing      6 of 6 items passed, 906 s
    PASS  power        4 of 4 items passed, 920 s
    PASS  gatesim      16 of 16 items passed, 950 s
    PASS  ir           2 of 2 items passed, 1042 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  lvs          10 of 10 items passed, 1461 s
    PASS  rtl          7 of 7 items passed, 1615 s
    PASS  drc          3 of 3 items passed, 2760 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 205 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kyle_rnc_1_1: 32 passed; not applicable: rebuilt, levels

The ECO
-------

The patch adds 16 scan flops and 41 gates, and repair added 48 buffers on
new and changed nets, with every start cell and every other start net held:

======================  =====  ================================================
Where                   Cells  What
======================  =====  ================================================
``rnc_apb``             13     ``ctrl[5:2]`` with the write and reset terms of
                               ``ctrl[1]`` (a32o each), a read-back term ORed
                               in ahead of ``read_data[7:4]`` (a21o each, one
                               and2 for take and the ``CTRL`` select)
``rnc_cdc``             4      mux2 on ``settings_pending`` ahead of the
                               ``payload_addr[3:0]`` load
``rnc_seq``             24     core, frame and commit copies of the mute
                               (sdfrtp_1 each, mux2 or a22o load beside the
                               sibling register's)
``rnc_outfilt``         16     14 gates that split the leaves of the drive
                               enable tree by loudspeaker (or2 or and2b by
                               polarity), a mux4 and an and2b on the delta and
                               leakage enable
repair                  48     buffers on the new nets and on nets whose pins
                               changed
======================  =====  ================================================

Sign-off's ``frozen`` check against the 1.0 layout (r15a)::

    PASS  frozen       7 of 7 items passed
          ports, pins, pin_order, outline, placement, clock_tree: 0 changes
          note: clock_tree: frozen.except allows 16 changes
    cells_added 105, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 494

The 16 allowed changes are the new flops on existing leaf nets of the tree.
113 nets had pins changed; the rest of the 494 rerouted nets are new repair
nets and neighbours whose wires the router moved. The new flops joined the
chains of their siblings, each between two registers of the same clock:
chain 5 went from 1,008 to 1,012 flops and chain 6 from 1,008 to 1,020, and
``make scan_check`` shifted every chain clean.

``make equiv`` proved the ECO netlist equal to the patched RTL (1,023
points, 28 s in a trial on the same patch), and sign-off's ``equiv`` the
ECO netlist equal to the resynthesized 1.1 RTL. Sign-off's ``rtl`` check
left 1,312 of 37,473 compare points (registers of the lane multipliers, as
in 1.0) to 20,000 random cycles.

Figures before and after
------------------------

Before is r13 (release 1.0), after is r15a; timing at ss for setup and ff
for hold, extracted, from ``make closure_report`` in the layout tool's
timer, which read the worst setup 1 ps from sign-off's.

==============  ===========  ===========  ==========  ==========
Group           Setup 1.0    Setup 1.1    Hold 1.0    Hold 1.1
==============  ===========  ===========  ==========  ==========
SRAM read       +0.928       +0.932       +4.903      +4.902
SRAM write      +1.501       +1.487       +0.225      +0.226
port            +1.233       +1.226       +0.064      +0.065
crossing        +0.322       +0.317       +0.168      +0.168
APB             +8.414       +8.413       +0.238      +0.238
output filter   +0.105       +0.105       +0.051      +0.052
lane MAC        +0.222       +0.222       +0.131      +0.131
==============  ===========  ===========  ==========  ==========

The ten worst setup paths and the five worst hold paths are those of 1.0,
within 6 ps. The worst paths through new cells (``reports/eco_paths.rpt``, the
layout tool's timer):

=====  =======  ===============================================================
Check  Slack    Startpoint, endpoint
=====  =======  ===============================================================
setup  +0.328   ``u_outfilt.tag_word[2][0]`` to ``g_ref[5].update_delta[8]``
setup  +0.459   ``u_seq.commit_spk_mute[3]`` to ``g_ref[5].update_delta[8]``
hold   +0.154   ``apb_pwdata[6]`` to ``u_apb.ctrl[4]``
hold   +0.293   ``u_apb.ctrl[4]`` to ``u_apb.read_data[6]``
=====  =======  ===============================================================

=================================  ==============  ==============
Figure                             1.0 (r13)       1.1 (r15a)
=================================  ==============  ==============
Setup slack, sign-off              +0.106 ns       +0.106 ns
Hold slack, sign-off               +0.052 ns       +0.052 ns
SRAM input slew, worst (din0)      0.128 ns        0.128 ns
core_clk insertion, ss mean        5.649 ns        5.655 ns
core_clk skew, ss                  0.529 ns        0.529 ns
apb_pclk skew, ss                  0.043 ns        0.062 ns
Clock slew, tt, worst              114 ps          137 ps
Power, workload at tt              238.6 mW        238.8 mW
IR drop VPWR / VGND                0.096 / 0.092%  0.096 / 0.092%
Placed cells                       105,126         105,231
Cell area                          1,001,533 um2   1,002,775 um2
Logic cells (sign-off ``size``)    68,489          67,269
DRC markers, LVS                   0, pass         0, pass
=================================  ==============  ==============

The SRAM slew by class is unchanged: din0 0.128, addr0 0.122, addr1 0.122,
wmask0 0.121, csb0 0.106, csb1 0.086, web0 0.115 ns. The worst clock pin at
tt is now ``u_seq.frame_spk_mute[3]`` at 137 ps, on a leaf net that the ECO
lengthened; it is under the 150 ps bar. The logic count is sign-off's
count of ``files.synth`` without buffers and ties, which for 1.1 is the
resynthesized 1.1 RTL that the layout does not use; the placed count rose
by the 105 added cells.

What was not checked
--------------------

- The flow's own end-of-route timing reads -0.069 ns (1.0) and -0.073 ns
  (1.1) on the reset-bypass path, which it times with ``scan_mode`` free;
  sign-off, with ``scan_mode`` at 0 in func, reads +0.106 ns. The ECO's
  repair rounds therefore end on slew and capacitance, as in the route
  stage, and not on that slack.
- Equivalence holds ``scan_en`` at 0; the new scan connections are checked
  by the shift simulation and shift-mode timing only.
