Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults below, each with its failing case. A second set of cases came from
a later reading of the plan and the requirements, and a third from a review of
the specification after the changes to the hop engine. The tables keep the
case, its severity, the fix now in the specification and the test or run that
covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Pass 0 reads 127 unwritten history slots, and the first hop
       transforms unwritten samples, so power-up memory contents reach the
       weights and the loudspeakers.
     - Serious
     - History banks are cleared after every core reset, drives are 0 until
       the filter is enabled, no hop runs before 256 frames, weights are
       cleared by command or loaded.
     - Bench run ``test=startup`` (random and all-ones memories); gate-level
       runs from random starts.
   * - DR-2
     - An APB reset after the core has sampled a request lets the core write
       a cleared address; a window read during a core reset holds
       ``apb_pready`` low for the whole reset.
     - Serious
     - A synchronized core-in-reset flag ends core-side accesses at once with
       ``apb_pslverr``; request payload flops have no reset; a transfer
       completes whole or not at all.
     - Bench run ``test=resets``.
   * - DR-3
     - The frame's history write and the pass's tap 0 read, an APB weight
       write and a pass read, or an APB path write and a phase 2 read meet on
       one word.
     - Serious
     - Tap 0 comes from the frame register; the frame is written to history
       after its pass; an APB bank access waits while the engine owns the
       bank.
     - Collision assertion in ``rnc_sram``; bench run ``test=workload`` with
       window traffic during passes and phase 2.
   * - DR-4
     - A step size written mid-hop is captured half-changed by core flops, and
       core event pulses are missed by the slower APB clock.
     - Serious
     - Settings reach core copies through the handshake and are taken at the
       next hop start; events cross as toggles.
     - Bench run ``test=settings``; sign-off crossing check.
   * - DR-5
     - A transfer in the first APB cycle after the reset, or a frame in the
       first cycles after the core reset, is lost or taken by chance.
     - Serious
     - ``apb_pready`` comes from a flop reset to 0; frames are ignored for
       1,024 cycles after the core reset release.
     - Bench run ``test=resets``.
   * - DR-6
     - The gradient was claimed to be an exact linear correlation; with 64
       bins an impulse pair at lag 255 leaves 0.318 at tap 0.
     - Serious
     - The specification states the band-limited circular correlation; the
       model shows convergence on road noise.
     - Model tests ``impulse_pair`` and ``convergence``; the bench compares
       every drive and weight with the model.
   * - DR-7
     - One eight-word buffer per lane does not sustain one multiply a cycle.
     - Serious
     - The lane buffers were dropped. A lane completes one butterfly every
       two cycles directly on its pool bank, which the recounted schedule
       fits within 26,500 cycles.
     - Lane throughput test in the engine unit tests; bench figure
       ``hop_cycles``.
   * - DR-8
     - A 12-bit APB address cannot reach 4,096 words of banks.
     - Serious
     - Indirect window with auto-increment.
     - Bench run ``test=apb``.
   * - DR-9
     - The east macro column had no channel for the port 1 pins on its east
       edge.
     - Serious
     - West column about 580 um, 60 um between macro columns and a 60 um east
       channel.
     - Floorplan check script; trial placement.
   * - DR-10
     - The commit waited for the next pass, so new weights came after 26,500
       cycles while the figure stopped earlier.
     - Serious
     - A commit sweep right after phase 3, completed by a pass that starts
       during it; ``hop_cycles`` ends at the last weight write.
     - Bench runs ``test=workload`` and ``test=spacing`` (a frame during the
       commit sweep).
   * - DR-11
     - No cell meets the SRAM's 0.04 ns address slew limit at ss.
     - Serious
     - Run-time Liberty copy without that limit, a maximum transition in the
       SDC, and the pins listed under ``[[timing.macro_pin]]``.
     - Sign-off electrical check.
   * - DR-12
     - Fast frames overwrite the hop's own inputs.
     - Minor
     - Microphones keep 128 frames; all references are read within about 300
       cycles of the hop's pass; minimum spacing 1,024 cycles with an overrun
       flag.
     - Bench run ``test=spacing`` at 1,024 and 1,023 cycles.
   * - DR-13
     - Four lanes wrote ``u_pool4`` through one port at once.
     - Minor
     - Spectra are copied to ``u_pool4`` lane by lane after each round.
     - Collision assertion; ``hop_cycles``.
   * - DR-14
     - A core reset during a commit leaves a mix of old and new weights, and
       asynchronously reset SRAM input flops can change inside the setup
       window.
     - Minor
     - SRAM input flops have no reset; the specification declares the weights
       undefined after such a reset.
     - Bench run ``test=spacing`` (reset during a commit, then a clear).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - ``core_rst_n`` falls just before an edge while a window write to
       ``u_sec0`` enters the SRAM input flops; the address flops clear
       first and the bank writes a different word.
     - Serious
     - The core reset is synchronized on assertion too. Banks are deselected
       first, and the rest of the core logic resets one cycle later.
     - Bench run ``test=resets`` (core reset in each cycle of a window
       write).
   * - R2-2
     - ``apb_presetn`` alone clears the held address and data while the core
       samples them.
     - Serious
     - Payload flops have no reset and change only while the handshake is
       idle; after an APB reset no request starts until the acknowledge is
       low.
     - Bench run ``test=resets`` (APB reset in each cycle of a transfer).
   * - R2-3
     - After a reset of one domain the enable register and its core copy
       disagree.
     - Serious
     - A core reset clears ``CTRL``; after either reset all settings are sent
       to the core before the next core-side access.
     - Bench run ``test=resets``.
   * - R2-4
     - A weight clear is undone by the running hop's commit, and a frame
       during the clear sees half-cleared weights.
     - Serious
     - A clear or a disable abandons phases 1 to 3; the clear is a commit
       that writes zero, with the same handover to a pass.
     - Bench run ``test=settings``.
   * - R2-5
     - A pass reads weights or history words whose sweep or frame writes are
       still in flight.
     - Serious
     - Reads stop and writes drain before a pass starts; the frame is written
       to history after its pass.
     - Collision assertion; handover tests of the output filter at sweep
       addresses 0, 1, 2 and 511.
   * - R2-6
     - Secondary paths longer than 66 samples wrap around in the filtered
       reference.
     - Minor
     - The interface states that a path, with its delay, must fit 66
       samples.
     - Model tests ``convergence`` and ``long_secondary_path``.

Review of the specification
---------------------------

The specification changed the plan's hop engine: the lane buffers and the
input snapshot were dropped, phases 2 and 3 run on during passes, the
minimum frame spacing is 1,024 cycles, and the core reset is synchronized on
assertion. It was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - A ``WIN_DATA`` write waits in the core during phase 2 with the
       acknowledge low. An APB reset then lets the APB side load the
       settings into the payload flops while the core still holds the
       request, so the core writes the settings into the bank, or takes the
       write as the settings transfer.
     - Serious
     - The core keeps a busy level from taking a request until its
       acknowledge falls. After an APB reset the APB side starts nothing
       until that level and the acknowledge are low.
     - Bench run ``test=resets`` (APB reset while a window write waits in
       phase 2).
   * - R3-2
     - A fixed gradient shift of 13 rounds every bin of G to zero for a
       -40 dBFS tone with a -51 dBFS error, so no step size restarts
       adaptation.
     - Serious
     - A 4-bit gradient shift ``GSHIFT`` in ``STEP``, taken at hop start.
     - Model test ``low_level_gradient``; bench run ``test=settings``.
   * - R3-3
     - Clearing ``ADAPT_EN`` mid-hop was both "taken at the next hop start"
       and "abandons the hop".
     - Minor
     - Setting it takes effect at the next hop start, clearing it at once.
     - Bench run ``test=settings``.
   * - R3-4
     - Two ignored frames 9.4 ns apart give two toggles that the 20 ns APB
       clock misses about half of the time, so the interrupt flag stays 0.
     - Minor
     - Only the first ignored frame after each accepted frame raises the
       event.
     - Bench run ``test=spacing`` (two frames below the spacing in a row).
   * - R3-5
     - Several meeting cases had no outcome: a hop end during a clear, a
       clear followed by a weight write, a W1C write against a new event, a
       ``CTRL`` write against the core reset, ``HOP_COUNT`` and the sticky
       status after an APB reset alone, and a frame during phases 2 and 3.
     - Minor
     - Each has a row in the interface specification.
     - Bench runs ``test=apb``, ``test=resets`` and ``test=settings``.
   * - R3-6
     - Two or three lanes miss the hop latency with this schedule.
     - Minor
     - The specification states that only four lanes are supported.
     - Trial synthesis record in the run table.
   * - R3-7
     - The plan had no power-grid or clock-tree budget, although the
       loudspeaker outputs leave 4.95 ns for clock latency, clock-to-output
       and the pin, and 15 SRAMs draw about 56 mA.
     - Minor
     - Power and clock section in the specification, with figures from the
       trial placement.
     - Sign-off timing and IR drop at the first full run.

Review of the loudspeaker mute
------------------------------

Release 1.1 adds ``CTRL.SPK_MUTE`` as an ECO. The written change to the
specification and the interface specification, with the 1.0 RTL that it
touches (``rnc_apb``, ``rnc_cdc``, ``rnc_seq``, ``rnc_outfilt`` and the
top), was read before the RTL changed, by a reader who had not written it,
hunting faults at mode changes and resets. The specification took in every
fix below except M-3's RTL option and M-7. Bench runs are named by their
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - "One gate on the update enable" had two readings, and both fail.
       Gated at ``update_on``, the hold also keeps the clear term, so
       ``CMD.CLEAR`` after a commit with loudspeaker 2 muted leaves its
       words. Gated at the write tag, a mute of loudspeaker 3 drops word
       511, so ``sweep_done`` never comes: the commit hangs, ``HOP_BUSY``
       stays 1 and every later window access to the weights waits for ever.
     - Serious
     - The hold gates only the delta and leakage terms
       (``update_on & ~sweep_is_clear``); the clear term, the write strobe
       and ``sweep_done`` are untouched. The specification says "hop
       commit" throughout.
     - Bench run ``test=mute_commit`` (``clear_muted``: a clear after a held
       commit; ``commit_all``: all four loudspeakers held, ``HOP_DONE`` and
       ``HOP_COUNT`` still come); the fault ``commit_hold`` in sign-off.
   * - M-2
     - The cost table put the commit copy in ``rnc_outfilt``. On the gated
       MAC clock, which is often stopped at a commit start, its load is lost
       at nominal frame spacing and the hold takes an old value.
     - Serious
     - The commit copy is in ``rnc_seq`` on the ungated core clock, loaded
       with ``commit_leak``; the table is corrected.
     - Bench run ``test=mute_commit`` (``hold_mid_hop``,
       ``hold_before_sweep``: writes between hops, read back after the
       commit).
   * - M-3
     - The hold is taken at the commit start. A mute cleared between the
       hop start and its commit lets that commit apply deltas computed while
       the loudspeaker was silent, and the next one can too, through the
       secondary paths.
     - Serious
     - Not changed in the RTL, which keeps the ECO to 16 flops: each such
       step is one LMS step of the normal size, not an accumulation. The
       interface specification states the effect and the way to avoid it
       (clear the mute with ``ADAPT_EN``, set ``ADAPT_EN`` again after two
       hop ends).
     - Stated, not tested: the bench checks the hold as specified, not the
       unmute step's effect in a closed loop.
   * - M-4
     - When the hold applies was stated by the commit start, which no port
       shows, so no test could place a write against it.
     - Minor
     - Bounds at the ports: a write 1 us before the smp_valid of the hop's
       last frame applies to that commit, one after its ``HOP_DONE`` to the
       next, one between to either, never a mix.
     - Bench run ``test=mute_commit`` (``hold_at_sweep_edge``,
       ``hold_in_sweep``, ``hold_next_commit``: writes on both sides of each
       bound, with every held word classed).
   * - M-5
     - "Unless a ``CMD`` or ``WIN_DATA`` access is waiting" can only occur
       after an APB reset that ended a window transfer, and gave no bound.
     - Minor
     - The rule names that case and its bound (the access, up to about
       34 us, then 1 us). The worst case of the 1 us rule was counted at
       about 283 ns.
     - Bench run ``test=mute`` (``mask_before_write``, ``mask_after_1us`` with
       a ``STEP`` request in flight); the case after an APB reset that ends a
       window transfer is not tested.
   * - M-6
     - Several outcomes could not be checked as written: the muted drive
       holds its value until the first masked frame, "bit for bit" holds
       only for the same samples, a weight written while muted is still
       multiplied, the unmute after an APB reset shows at no port, and a
       commit that holds every loudspeaker still counts.
     - Minor
     - Each outcome is reworded in the interface specification.
     - Bench runs ``test=mute`` (``muted_drives``, ``case_drives``,
       ``muted_window``, ``muted_write_kept``) and ``test=mute_commit``
       (``commit_all``).
   * - M-7
     - ``ID`` does not change, so software tells 1.1 from 1.0 only by
       writing the mute bits, and a 1.0 driver that writes junk to bits 7:4
       now mutes loudspeakers.
     - Minor
     - Not changed, since the change request does not ask for it and it
       costs read-mux gates in the patch. The interface specification gives
       the probe (with both enables at 0) and says that a 1.0 driver must
       write bits 7:4 as 0.
     - Bench run ``test=mute`` (``ctrl_bits``: read-back of bits 7:4, bits 31:8
       and 3:2 read 0).
   * - M-8
     - The payload select was not named. Selected by the registered
       ``payload_kind``, a window access launched right after a settings
       request would reach the mute bits as its address; loaded only for
       ``CTRL`` writes, a ``STEP`` write would unmute every loudspeaker.
     - Minor
     - The select is ``settings_pending``, as for the kind and data, every
       settings request carries the four bits, and the settings bus stays
       30 bits wide with a separate mute bus.
     - Bench run ``test=mute`` (``mask_after_1us`` behind a ``STEP`` write);
       the fault ``mute_crossing`` in sign-off. A window access launched
       right after a settings request is not aimed at by the mute runs.
   * - M-9
     - The new delay on the delta and leakage enable and the new APB flops
       on port hold paths had no figures behind them.
     - Minor
     - Measured on the ECO layout: the worst path through a new cell is
       ``tag_word[2][0]`` to ``update_delta``, and the APB mute flops meet
       hold after the ECO's repair.
     - The ECO's report of paths through new cells and sign-off ``slack`` in
       the 1.1 runs (``runs/r15_release_1_1.rst``).

Review of release 1.2
---------------------

Release 1.2 keeps the 1.1 function and changes the base layers: a planned
clock tree, spare cells and a revision on tie cells. The plan's new
sections (Clock tree, Spare cells) and the interface specification's
Revision section were read, with the trial layouts of the tree and of the
spares, by a reader who had written none of them, working cases through
the figures. The table gives each finding, what was done, and the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The planned insertion left no margin. A trial reached a mean of
       3.963 ns at ss on global routes, 37 ps under the 4.0 ns target,
       and extraction alone added 0.2 ns. Some branch wires ran 1.4 mm
       where the plan assumed 1.1 mm, and one tap near the centre was
       fed over 2.7 mm.
     - Serious
     - Taps at every band of every channel (at most 300 sinks), branch
       points in the channels so that no branch wire crosses a gap, a
       copy of a gate at every tap with eight or more of its registers,
       and the balance judged on global routes. The mean insertion is
       given for the extracted layout.
     - ``make clock_report`` on the final layout of the release runs;
       r16.
   * - R2-2
     - Setup on global routes was +0.036 ns, under 1.1's +0.106 ns: two
       neighbouring taps under different quadrant drivers share only the
       trunk, so 5% OCV applies to 3.4 ns of tree at each end.
     - Serious
     - Repair on global routes keeps 0.12 ns of setup margin, and the
       routed repair rounds end on setup as well as slew. The shared
       part of the tree is the trunk alone by plan, so the OCV cost
       stands and is bought back by repair.
     - Sign-off ``slack`` in the release runs.
   * - R2-3
     - The hub's registers are balanced to the block's insertion. At 1.2
       it falls from 5.66 to about 3.9 ns at ss and from 2.07 to about
       1.4 ns at ff, and the ratio of the corners changes, so a hub tree
       scaled at ss alone misses ff.
     - Serious
     - The integration notes give the insertion at ss, tt and ff from
       the final layout, and say that the hub's tree must be balanced at
       each corner again. The timing models carry the new insertion.
     - ``make check_timing_models`` (insertion per corner against flat
       timing); doc/integration.rst.
   * - R2-4
     - A planned tap root reached 0.76 ns of slew at ss, over the 0.75 ns
       limit, and the one-stage trunk reached 0.77 ns on extracted wires,
       where repair cannot reach the planned cells.
     - Minor
     - The trunk net is routed at twice the spacing. Root and pad sizes
       are chosen within the balance, and sign-off's clock slew limit of
       150 ps applies at the clock pins of the sinks.
     - Sign-off ``electrical`` and ``clocks``.
   * - R2-5
     - Figures of the plan (tap limit, tap count, gate copies, gate
       size, branch lengths) did not match the settings or the trial.
     - Minor
     - The plan takes them from the settings and the final run.
     - doc/plan.rst, Clock tree.
   * - R2-6
     - Two spare flops a group and one ``mux2`` could not take a change
       of 1.1's size (16 registers, each with a load enable) near the
       sequencer and APB registers.
     - Serious
     - Three flops and two ``mux2`` a group, and no ``and2``, whose
       function an ``a21o`` gives. The count of flops near each control
       unit is in the plan.
     - ``make check_spares``; doc/plan.rst, Spare cells.
   * - R2-7
     - Some taps have no ungated registers, so a spare flop there must
       reach another tap's leaf about 300 um away.
     - Minor
     - Not changed. The integration notes tell the next ECO to take the
       nearest ungated leaf net, or to drive the flop from a spare
       ``buf_4`` on that net, and to time the result.
     - doc/integration.rst, Spare cells.
   * - R2-8
     - The spare count is over 2% of the logic cells.
     - Minor
     - Kept: the reach sets the group count and the mix the cells per
       group. The plan gives the share of the synthesized and of the
       placed cells.
     - doc/plan.rst, Spare cells.
   * - R2-9
     - New base layers with ``REVISION`` still 0x01 cannot be told from
       1.1 by software.
     - Minor
     - Not changed: the release keeps the value 0x01 by request. The
       interface specification says how 1.1 and 1.2 compare, and the
       next metal change can set a new value.
     - doc/interface.rst, Revision.

Review of release 1.3
---------------------

Release 1.3 fixes the unmute step of M-3 as a metal-only ECO on the 1.2
layout. The plan of the release (its RTL and tests as patches under
``eco/``, the ECO stage and sign-off configuration of its own) was read
against the requirements and the 1.2 records (E-1 to E-4). The written
change to the specification and the interface specification, with the 1.2
RTL of the sequencer and front end, was then read before the RTL patch by a
reader who had not written it, working cases through the rule and the
three-flop scheme (R3-1 to R3-5). The last row comes from the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - With the 1.3 RTL in ``rtl/``, make lays out 1.3 from scratch as the
       ECO's start, and the SHA-256 check against the 1.2 final DEF fails.
     - Serious
     - ``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay at 1.2; the
       release is a set of patches under ``eco/mute_hold`` applied to a
       copy in the build folder.
     - ``make release_1_2`` (SHA-256 check) in every 1.3 build; sign-off
       ``lock``.
   * - E-2
     - The ECO stage's repair would insert or resize cells on changed
       nets (the block's worst hold is under the repair margin), breaking
       ``base_layers``; it also timed func only.
     - Serious
     - The ECO stage repairs nothing. Slew, capacitance, setup and hold
       in func and shift are met by the patch's own spare buffers, and a
       miss stops the stage.
     - ``flow/eco.tcl`` reports; sign-off ``frozen`` and goals.
   * - E-3
     - The clock report skipped every spare, so the used spare flops
       never entered the insertion and skew figures.
     - Serious
     - Used spare flops count as sinks; no spare buffer went onto a clock
       net.
     - ``make clock_report`` on the 1.3 layout.
   * - E-4
     - "The README opens with release 1.3" contradicts the README's
       required opening.
     - Minor
     - The release comes first after the description, picture and targets.
     - The README.
   * - R3-1
     - The outcome row for a short mute named the hops ending at n and
       n+64; a mute on frame 319 alone holds 383 and 447, and one on
       frames 318 and 319 holds 319, 383 and 447.
     - Serious
     - The row gives every hop end after the first muted frame up to the
       second after the last, with a muted hop-end frame adding n+128.
     - Bench run ``test=unmute_cases`` (mutes at and before hop ends,
       before frame 255).
   * - R3-2
     - Sentences of 1.2 (the bounds of a write against a commit, weights
       kept "until the mute is cleared") read as if the commit start alone
       decided the hold.
     - Minor
     - They now govern the first term of the hold and point to the 1.3
       rule.
     - Bench run ``test=mute_commit`` with the 1.3 expectations.
   * - R3-3
     - The model, cases and bench still encoded 1.2, so the patched RTL
       failed the ``mute`` and ``mute_commit`` runs, and ``ID`` was
       expected as 0x524E4301.
     - Serious
     - Model, cases and bench follow 1.3 in the release's patches; the
       mute case is regenerated and the unmute case added.
     - ``model/test_model.py`` in the copy; bench runs ``mute``,
       ``mute_commit``, ``registers``, ``unmute``.
   * - R3-4
     - The plan's spare mix table still showed two flops and one ``mux2``
       a group, under which the 1.3 mapping could not be built.
     - Minor
     - The table gives the mix as built (three flops, two ``mux2``).
     - ``make check_spares``; doc/plan.rst, Spare cells.
   * - R3-5
     - A clearing write within 1 us of a hop-end frame leaves that frame's
       mask open, and the table gave no outcome.
     - Minor
     - A row: the frame counts by the mask it used, which its drive
       shows.
     - Not aimed at by a bench run.
   * - R3-6
     - With every OR ahead of the commit copy, the hop end and the holds
       of three far spare groups need one buffer more than the groups in
       reach hold; the last hop-end net came to 194 fF and a 0.91 ns slew
       against the 0.75 ns limit.
     - Serious
     - Loudspeaker 0's hold joins at the update stage, beside its group,
       which frees that group's buffer for the hop end. The OR lies on an
       update-stage path, whose slack falls to about 0.7 ns.
     - ``flow/eco.tcl`` timing report; the run record of release 1.3; the
       1 ns target for the new logic is listed as open.

Release 1.4
-----------

Release 1.4 keeps the function and registers of 1.3 and changes the base
layers again: the clock tree sized to its loads, clock gates for registers
that hold, a new spare plan and a corrected reading of the worst paths. The
plan was read against the requirements, the 1.2 and 1.3 run records, the
constraints and the locked testbench apart from its writing (rows P-1 to
P-6). The rows C-1 to C-7 come from the trial layouts of the plan and from
a reading of the new gates; C-8 and C-9 from the builds of the release
placement (r22a, r23, r24).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The README and the 1.2 and 1.3 records said that the ten worst
       setup paths launch about 0.45 ns after their gated capture. Path 1
       of r17 shows launch 4.209 ns and capture 3.773 ns, but with the
       late 1.05 and early 0.95 derates these are 4.009 and 3.972 ns, 37 ps
       apart, and path 7, between two lane registers, shows the same
       0.45 ns.
     - Serious
     - The paths are read with plain and derated latency, the pin where
       their clock paths part and the derate left on the unshared part
       after the CRPR credit (``make worst_paths``). What a shared tree
       would gain is estimated before any change is made for it.
     - ``make worst_paths`` on the 1.3 layout (r20) and on the 1.4
       release layout; the README and the run records.
   * - P-2
     - A new tree moves the mean insertion that the chip balances the
       audio hub and the APB bridge to. A shift of 0.3 ns at ss costs the
       chip that much of the 3.8 ns and 4.2 ns frame budgets, and the
       block's sign-off cannot see it.
     - Serious
     - The mean of each clock stays within 0.10 ns of 1.3's at ss and
       0.05 ns at ff, or the integration notes give the new figure per
       corner and the balance the chip must change, and the README lists
       it.
     - ``make check_clock`` per corner against 1.3, and the figures in
       the integration notes.
   * - P-3
     - Synthesis infers no clock gate, so a register given an enable
       stays on its running leaf and the clock power does not move. A new
       gate could also break a locked unit bench that lists files or
       builds the design itself.
     - Minor
     - New gates are instances of ``rnc_clkgate`` with ``scan_en`` as test
       enable, in ``rnc_frontend`` and in the top. No module file is added,
       and ``rnc_frontend``, whose ports gain ``scan_en``, is instantiated
       by no unit bench.
     - The locked bench, the unit benches, the four-state check, the
       planted faults, mutants and equivalence on the 1.4 RTL.
   * - P-4
     - Without the 1.2 rebuild and the ECO, r19's path is still the flow
       to GDS (about 19 min) and the layout sign-off subset (17 min), about
       36 min.
     - Minor
     - What would bring it within 30 minutes is named, with every check
       that CI must run kept, or ``ci_time_alone`` stays open with the
       figure.
     - The CI time of the landing; ``tb/pending``.
   * - P-5
     - The "before" figures were never measured on 1.3: r18a gives only
       the 30.0 mW total, and the only other placement seed, r17b, is a
       1.2 build.
     - Minor
     - 1.3 is rebuilt at ``5af1419`` and checked against its SHA-256, and
       the clock power is broken down on that layout; r17b is labelled as
       1.2's.
     - r20 and its breakdown (``make clock_power``).
   * - P-6
     - 1.2's README command, ``make route`` at the default 8 threads,
       does not give its SHA-256, which was made at 7.
     - Minor
     - Every rebuild command gives its thread count, and 1.4's count is
       pinned in the Makefile (``RELEASE_THREADS``) beside its SHA-256.
     - The README; ``make release_1_4``.
   * - C-1
     - Sizing each builder cell to its own load took light leaves to
       ``clkbuf_2`` and heavy ones to ``clkbuf_8`` and broke the balance
       that the builder had made inside each subtree: on routed wires the
       skew at ss came to 0.519 ns and the clock slew at tt to 158 ps.
     - Serious
     - All cells of one level under one root take one size, the smallest
       that holds the slew of every pin they drive within 0.18 ns at ss on
       the placement estimate, which left room for the 1.2 times that
       routed wires gave.
     - r21b (the failure) and the 1.4 release layout and seeds
       (``make clock_report``).
   * - C-2
     - Smaller cells slow the latest branch, and every branch is padded
       up to the latest, so the mean insertion rises with it: in a trial
       the latest branch moved from 3.769 to 3.871 ns on global routes.
     - Serious
     - The latest branch gets its builder cells back at full size, and
       this repeats until the latest is a branch already at full size.
     - ``logs/cts.log`` (the branches given full size) and ``make
       clock_report``.
   * - C-3
     - A bank clocked only in cycles with an access would miss the edge on
       which its capture register takes the read data, one cycle after
       the read.
     - Serious
     - The gate's enable adds a flop that repeats the wrapper's read
       tracking, so the gate is open in the cycle after every read.
     - Every bench run (weights, history and pool data all pass through
       the capture registers); gate-level simulation.
   * - C-4
     - The sample registers now load only with ``smp_valid``, so a frame
       ignored for spacing also loads them.
     - Minor
     - The frame register takes them only on an accepted frame, as
       before, so what reaches history and the filter is unchanged.
     - Bench run ``test=spacing``.
   * - C-5
     - ``smp_valid`` now also reaches the gate copies at the taps, whose
       clock arrives about 1.9 ns before the registers' at ss, so the
       port's 3.8 ns input delay leaves less for that path than for a
       register.
     - Minor
     - None needed: the path is timed with the port group, and its slack
       is in the closure report.
     - ``make closure_report`` (port group) on the release layout.
   * - C-6
     - The dense spare regions come from where the placer put the
       sequencer, the APB and the front end. A placement that moves the
       sequencer out of its box leaves its registers at the ordinary
       reach, as a first box did with the mute registers.
     - Minor
     - The regions are boxes between floorplan edges wide enough to hold
       the sequencer's channels on both sides of row 2; the reach is
       checked over every row.
     - ``make check_spares``; the spare report of each placement.
   * - C-7
     - The wrapper's port-collision assertion arms on a clock edge with
       both ports deselected, which now comes only in the cycle after a
       read, so it starts later after a reset.
     - Minor
     - None: the assertion still covers every access once armed, and the
       unit benches of the wrapper are unchanged.
     - Listed in the verification notes as a weakness.
   * - C-8
     - The global placer filled the side-pin strips in the gaps between
       macro columns with logic of the channels: on the release placement
       the gap between ``u_wgt3`` and ``u_wgt4`` held 310 cells, 17 of
       them registers. Their wires overflowed the gap's corners, the first
       global route detoured nets by up to 3 mm (-3.714 ns), repair left
       2,029 tracks of overflow and 26 slew violations, and the routed
       rounds diverged to -1.511 ns (r23).
     - Serious
     - The gaps are closed to the global placer by blockages that are
       removed before the stage is saved, so that the SRAM pin drivers,
       repair and legalizing may still use the strips (131 cells in that
       gap, none of them registers).
     - r24a and the record run: no slew violation after global routing,
       +0.500 ns at ss after the routed rounds; the seeds of r24.
   * - C-9
     - ``make PLACE_SEED=N`` in a build folder that held another seed kept
       the old placement, since the stamp of global placement did not hold
       the seed; a seed build could then report the release placement's
       figures.
     - Minor
     - The stamp holds ``PLACE_SEED`` where it is not 1.
     - The seed builds of r24, whose global placements differ from the
       release one.
   * - C-10
     - A history ``WIN_DATA`` read made 600 cycles after the last frame of
       a hop at the minimum spacing completed 78.8 us after its setup
       phase, at the end of phase 1, where the interface gives a longest
       wait of about 34 us; an APB reset that cut such a read held back
       the settings as long.
     - Serious
     - History is held for the window only while a phase 1 load step
       runs, besides the frame writes, passes and the history clear.
     - The workload run's background history reads against
       ``window_longest``; the top's unit bench; ``make unit-rt_history``.
   * - C-11
     - On the placement of the C-10 netlist four lane registers of the
       north channel joined two taps of the channel below; the builder's
       subtrees spanned a macro row and detoured through the west gap,
       and the tree's mean came to 4.332 ns at ss against 4.0 ns.
     - Serious
     - Small groups join a group of their own channel first; wide or full
       groups are cut into taps of equal counts; the trims keep the slew
       at the pins they drive.
     - r25h and r25i: means 3.949 and 3.961 ns; the skew is C-12.
   * - C-12
     - On the routed C-10 layout the tree balanced on global routes had
       0.368 ns of skew at ss (seed 3: 0.391 ns): the lane gate copies
       beside the middle gap and the ungated root beside the clock pin
       came up to 0.19 ns after the mean once extracted. The ``apb_pclk``
       tree, matched to ``core_clk`` at ff, came 0.164 ns under 1.3's mean
       at ss, outside the chip's balance of the APB bridge.
     - Serious
     - After the first detailed route the branches are trimmed on the
       extracted wires, and the ``apb_pclk`` delay cells are sized to
       within half of the chip's bands around 1.3's means.
     - ``make check_clock`` (skew, mean and both clocks against 1.3's),
       failing on the r25 layout and passing on r27's release layout and
       seed 3.
