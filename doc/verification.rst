Verification
============

The self-checking bench ``tb/kyle_rnc_tb.sv`` was written from the
specification and the interface specification, not from the RTL. It drives
the top through its ports only and compares every loudspeaker frame and the
final weights with the bit-exact model's cases in ``tests/cases``. Sign-off
runs it in Verilator; it also runs in the team's four-state simulator.

Bench runs
----------

============  ==================================================================
Run           Contents
============  ==================================================================
workload      450 frames at the minimum spacing through four hops, drives and
              final weights against the model, window reads during passes and
              phase 2, ``FIGURE hop_cycles`` and ``FIGURE speaker_latency``
registers     reset values, access rules, the window with carry and wrap, all
              secondary paths loaded and read back, clear, interrupts
settings      step size, gradient shift, leakage, filter enable and clear
              between frames, a hop abandoned in phase 2, and a hop on
              full-band noise checked against a model of the hop in the bench
startup       both resets at their minimum length from random memories, frames
              in every cycle of the start-up window, drives zero until enabled
resets        each reset alone and together, mid-pass and in every cycle of a
              window write, and the first access after each reset
spacing       frames at 1,023 and 1,024 cycles, a frame in the commit sweep and
              in its prefetch, a core reset during a commit, a hop abandoned in
              phase 1, then a clear
mute          (1.1) ``CTRL.SPK_MUTE`` read-back, each loudspeaker muted and
              unmuted in turn over 520 frames of the ``mute`` case with every
              unmuted drive and the final weights against the model, frames
              aimed on both sides of the drive mask's bounds, window reads and
              writes of muted weights, both resets with a loudspeaker muted,
              ``FILTER_EN`` and ``ADAPT_EN`` off with a mute set
mute_commit   (1.1) mute writes aimed before, during and after hop commits, at
              the nominal spacing and behind a pass, with all 768 weights of
              each loudspeaker read back and classed as held or committed
              (never a mix), all four held, a clear after a held commit
============  ==================================================================

The workload run measured ``hop_cycles`` 19,990 (to the rise of the
``HOP_DONE`` interrupt, an upper bound) and ``speaker_latency`` 542.

Aimed cases
-----------

Some cases are placed by a fixed delay from the timing of an earlier hop or
pass. Each of them also shows at the ports that it landed in its window, so a
change in the core's timing makes the run fail rather than pass untested.

=========================  ===============================  ==========================================
Case (check)               Placed                           Shown by
=========================  ===============================  ==========================================
frame in a commit sweep    250 cycles before ``HOP_DONE``   ``HOP_DONE`` within 40 cycles of the
(``commit_handover``)      of the first hop, which runs     frame's ``spk_valid``, so its pass
                           alone                            finished the sweep
core reset in a commit     as above                         a weight read sent 60 cycles earlier
(``reset_in_commit``)                                       still waits and ends with ``apb_pslverr``
frame in the commit        529 cycles before that           new weights and ``HOP_DONE`` with its
prefetch                   ``HOP_DONE``                     ``spk_valid``, while a frame 6 cycles
(``prefetch_handover``)                                     earlier in the next hop gets the old
                                                            weights and a later ``HOP_DONE``
hop abandoned in phase 1   2,000 cycles after the hop's     ``STATUS.HOP_BUSY`` is 1 and no
(``adapt_abandon``)        last frame                       secondary-path read waits before it
hop abandoned in phase 2   6,300 cycles after the hop's     a secondary-path read at the same offset
(``phase2_abandon``)       last frame                       in the next hop waits for phase 2
hop end during a clear     ``CMD.CLEAR`` 60 cycles before   ``STATUS.HOP_BUSY`` is 0 two frames later
(``hop_skip``)             the hop's last frame
resets mid-pass            150 and 120 cycles after a       the window access waiting on the pass is
(resets run)               frame                            cut short by the reset
=========================  ===============================  ==========================================

The prefetch frame has the narrowest window. The old weights 6 cycles earlier
put it within the first 6 cycles of the commit, and the commit must read
speaker 0's six delta words of the first tap pair before it reads a weight,
so those cycles are all prefetch. In the settings run the read in the next
hop waited 1,544 cycles, which is how far phase 2 runs on past the abandon.
Cases placed by the frame rules or the reset lengths alone, such as frames
1,023 cycles apart or the ``CTRL`` write while the core reset is seen, depend
on no core timing.

The plusarg ``+aim_shift=N`` moves every aimed case N core cycles later. The
spacing run passes with shifts from -3 to +2 cycles and fails with -4 and +3,
naming the case::

    $ make verilator-spacing SIM_ARGS_spacing="+test=spacing +aim_shift=3"
    BENCH FAIL prefetch_handover: HOP_DONE came 0 cycles after the loudspeaker frame of frame 320, so the commit had started before that frame (...)
    BENCH FAIL prefetch_handover: frame 320, sent 6 cycles ahead of frame 256's aim, was filtered with the new weights (...)
    BENCH FAIL prefetch_handover: ran 2 times, at least 4 needed (...)
    BENCH FAIL: 3 failed checks in test spacing
    verilator-spacing: FAIL in ... s (exit 1, log build/tb/verilator-spacing.log)

The two mute runs came with release 1.1 and failed on the 1.0 RTL before
the RTL changed (run r14). From release 1.2 the 1.1 bench, model and cases
are the sources of record in ``tb/``, ``model/`` and ``tests/``, and the
bench is held unchanged for this release. The registers run does not
compare ``CTRL`` bits 7:4, which the mute run checks, and no bench run
compares the ``ID`` value; the realtime unit test of the top and the APB
unit test read it as 0x524E4301. The APB unit's file list predates the
revision tie cells in ``rnc_apb.v``, so CI puts the kit's cell models in
front of it.

Mutants
-------

Sign-off's draw is random over the whole RTL, so four mutants of the mute
logic are planted as sign-off faults (``tests/faults``), each of which must
make the bench fail: the drive mask of loudspeaker 2 dropped, the hold's
select bits of loudspeakers 1 and 2 swapped, ``CTRL`` bit 6 reading 0, and
the mute bit of loudspeaker 0 not crossing (the window address bit goes in
its place). On the 1.2 RTL, before any layout, sign-off's mutation check
caught 27 of 30 mutants over all modules and 19 of 20 in control logic, and
its faults check caught all four planted mutants (once the read-back fault
was rebased on the revision change of ``rnc_apb.v``). The survivors are the
four known ones below. The bench is held for this release, so they get no
new case; each is argued or proved below.

In the whole sign-off run r10, the mutation check caught 27 of 30 mutants over
all modules (3 others proved equivalent, 1 set aside) and 20 of 20 in control
logic. Earlier runs drew other mutants and caught 27 of 30 and 19 of 20. Over
these runs four mutants survived, none of which changes port behaviour; r10's
three survivors are all of them but the ``rnc_update`` one:

- ``rnc_bins`` ``head_time[1]`` stuck at 0 in ``head_time >= 8``: the
  comparison depends only on bits 5 to 3 (proved equivalent at the module).
- ``rnc_sync`` bit 3 of the event synchronizer inverted: the event is the
  exclusive-or of two samples, both inverted, and the first edge after reset
  is masked (proved on the synchronizer's output).
- ``rnc_update`` ``count[1]`` stuck at 0 on hold: the count only holds while
  a pause arrives mid-task, and the update unit never runs in phase 1, where
  pauses come from (proved under that condition).
- The lane clock gate's enable stuck at 1: the extra clocks only overwrite
  lane registers before any operation reads them. This one is argued from
  the RTL, not proved.

Gate level and equivalence
--------------------------

- Sign-off's ``gatesim`` ran the eight bench runs on the synthesized and
  the final netlist, each from three random start states and from all ones,
  and all passed in r17a.
- Sign-off's ``equiv`` proved the final netlist equal to the synthesized one
  (every register's next state, clock, edge and reset), and its ``rtl``
  check the synthesized netlist equal to the RTL, with 1,369 of 37,473
  compare points (registers of the lane multipliers) resting on 20,000
  random cycles rather than a proof (r17a).
- ``make equiv`` proves the final netlist equal to the RTL with the team's
  equivalence checker in mode replace, scan held off and the SRAMs compared
  at their pins, in two proofs: the synthesized netlist against the RTL,
  with the synthesis stages as hints (none of which the checker believes),
  and the final netlist against the synthesized one. Mode replace composes,
  so the two show it for the final netlist. A single proof of the final
  netlist against the RTL left 598 points in the lane multipliers without
  an answer after 600 s once the clock gates were copied to the taps of
  the planned tree (r17). ``make equiv_bad`` changes one gate in front of
  an APB register flop of the final netlist and the second proof must end
  in a difference. Both run in CI.
- ``make scan_check`` shifts a random pattern through all 12 chains of the
  final netlist in Verilator; ``make scan_check_bad`` cuts chain 3 short by a
  flop and must fail.

Own checks
----------

- A four-state run of the top (``make xprop``) fails on any unknown control
  output after both resets, and fails as it must without a reset.
- Unit tests of the engine, the output filter, the APB side and the SRAM
  wrapper run in Verilator, with vectors from the model under
  ``tests/cases/units``.

The layout and the hand-off views have checks of their own, each with a
bad case that must fail. ``make signoff`` runs them all after sign-off.

=============================  ==============================================  ==========================================
Check                          What it holds                                   Bad case
=============================  ==============================================  ==========================================
``make check_floorplan``       utilization, keep-outs, pin sides, macro        five faults planted in a copy of the
                               orientation, chains, routing layers             placed DEF
``make rules``                 no signal wire on a reserved met4 track, no     one fault of each kind in a copy of the
                               clock trunk below met3, padding on every        final DEF
                               listed cell
``make check_pin_order``       the south edge in the hub's order, APB, reset   two south pins swapped
                               and scan pins on the west edge
``make scan_check``            a random pattern through every chain of the     chain 3 cut short by a flop
                               final netlist
``make closure_report``        worst paths by group at ss and ff, every        no parasitics; a group table that leaves
                               path in a group, SRAM inputs within 0.15 ns     the worst path in no group
``make check_abstract``        every free reserved track free in the           the bloated abstract
                               abstract, pins, the layout's met4 covered
``make check_views``           every netlist, SPEF and SDC read back with no   a renamed net, a missing pin, a sourced
                               unmatched object, supply pins joined            file and an open ground pin
``make check_timing_models``   each corner's model against flat timing         a shifted setup table and a shifted
                               within a derived tolerance                      insertion table
``make equiv``                 the final netlist equal to the RTL              one gate changed
``make check_spares``          every spare of the insertion's table in the     one spare removed, one moved and one
                               final DEF, in place, inputs on spare ties,      output connected, in a copy of the
                               outputs open                                    final DEF
``make compare_timing``        the flow's final worst setup at ss and hold     sign-off's setup figure shifted by
                               at ff within 20 ps of sign-off's                30 ps
=============================  ==============================================  ==========================================

The ECO stage (``make eco``) starts only from a 1.2 layout whose final DEF
matches the recorded SHA-256, stops when a start cell has moved or gone
after legalizing, and its patch stops when a gate that it expects in the
start netlist is not there.

Weaknesses
----------

- ``hop_cycles`` is taken at the interrupt, a few cycles after the last
  weight write, so it is an upper bound.
- The end of the commit prefetch cannot be seen at the ports, so the bench
  takes its length of at least 6 cycles from the sweep order.
- The phase-2 abandon is shown on the next hop, which runs the same schedule,
  because a read waiting for phase 2 would hold the bus past the abandon.
- A weight read back through the window mid-run is compared only before the
  first hop and after the last, because the model gives no weights between.
- Equivalence, in sign-off and in ``make equiv``, holds ``scan_en`` and
  ``scan_mode`` at 0 and leaves ``scan_out`` out; the scan paths are checked
  only by the shift simulation and by the shift-mode timing.
- ``make equiv`` runs in mode replace with ``control_rule`` off, so glitches
  on clocks and resets are not looked for, and its bad case plants its fault
  in the APB registers only: a fault planted deep in a lane ended with no
  answer after 8 minutes and was not kept as the bad case.
- ``HOP_OVERRUN`` cannot be reached at legal frame spacing and is not tested.
- A write to ``IRQ_FLAGS`` in the same APB cycle as a new event cannot be
  aimed from the ports; the unit test of the APB side covers it.
- The mute runs do not test a frame that arrives during a commit sweep that
  holds a loudspeaker (the pass must filter with the unchanged weights), an
  APB or core reset during a hop or commit with a loudspeaker muted, or the
  drive-mask bound after an APB reset that ended a window transfer.
- The reset cases of the mute run also pass on the 1.0 RTL: after either
  reset only a ``CTRL`` write turns the filter or adaptation back on, and it
  sends the mute bits again, so cleared core copies cannot be told from kept
  ones at the ports.
- The commit-hold cases are placed from the first hop's measured
  ``HOP_DONE`` and a sweep lead of 532 cycles measured on 1.0, and move by
  whole cycles only.
- The unmute step that M-3 of the design review describes is stated in the
  interface specification and not tested.
