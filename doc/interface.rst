Kyle-RNC interface
==================

Kyle-RNC has three interfaces: the sample and loudspeaker frames on the core
clock, an APB slave on its own clock, and the scan ports. This document gives
what is seen at the ports and registers, in enough detail to verify from. The
algorithm and the arithmetic are in the Kyle-RNC specification.

Ports
-----

=================  =====  ======  ===============================================
Port               Width  Dir     Description
=================  =====  ======  ===============================================
``core_clk``       1      in      core clock, 106 MHz
``core_rst_n``     1      in      core reset, active low
``smp_valid``      1      in      one-cycle strobe: a sample frame is on the bus
``smp_ref0..5``    16     in      reference samples, Q15
``smp_err0..3``    16     in      error microphone samples, Q15
``spk_valid``      1      out     one-cycle strobe: a new loudspeaker frame
``spk_drv0..3``    24     out     loudspeaker drives, Q23, held until the next frame
``apb_pclk``       1      in      APB clock, 50 MHz, asynchronous to ``core_clk``
``apb_presetn``    1      in      APB reset, active low
``apb_psel``       1      in      APB select
``apb_penable``    1      in      APB enable
``apb_pwrite``     1      in      APB write
``apb_paddr``      12     in      APB byte address; bits 1:0 are ignored
``apb_pwdata``     32     in      APB write data
``apb_prdata``     32     out     APB read data
``apb_pready``     1      out     APB ready
``apb_pslverr``    1      out     APB error, valid with ``apb_pready``
``apb_irq``        1      out     interrupt, active high, level
``scan_en``        1      in      scan shift enable
``scan_mode``      1      in      scan mode: bypasses reset synchronizers
``scan_in``        12     in      scan chain inputs
``scan_out``       12     out     scan chain outputs
=================  =====  ======  ===============================================

In functional mode ``scan_en`` and ``scan_mode`` are 0.

Frames
------

A sample frame is accepted in the cycle in which ``smp_valid`` is 1, unless
one of these holds, in which case it is ignored:

- the core is in reset, or its ``smp_valid`` is sampled fewer than 1,024
  ``core_clk`` cycles after the first rising edge that samples
  ``core_rst_n`` high;
- fewer than 1,024 cycles have passed since the last accepted frame. This
  also sets ``STATUS.FRAME_OVERRUN``. The first such frame after each
  accepted frame sets the interrupt flag ``FRAME_OVERRUN``, so the flag
  events are at least 1,024 cycles apart and none is lost in the crossing.

Every accepted frame produces exactly one loudspeaker frame: ``spk_valid``
is 1 for one cycle at most 560 cycles after the accepted ``smp_valid``, with
the new drives on ``spk_drv0..3`` in that cycle. The drives hold their value
until the next loudspeaker frame. An ignored frame produces no loudspeaker
frame and is not written to history. An accepted frame is in history by its
``spk_valid``. The drives are 0 after a core reset, and
they are 0 in every frame computed while ``CTRL.FILTER_EN`` is 0.

Registers
---------

All registers are 32 bits wide, in the ``apb_pclk`` domain. Unlisted bits
read as 0 and ignore writes. Addresses outside this table complete with
``apb_pslverr`` and read 0.

=======  ===============  ======  ===========  ===========================================
Offset   Name             Access  Reset        Fields
=======  ===============  ======  ===========  ===========================================
0x000    ``ID``           RO      0x524E4302   bits 31:8 block code 0x524E43,
                                               bits 7:0 ``REVISION`` (0x01 before
                                               release 1.3)
0x004    ``CTRL``         RW      0            bit 0 ``FILTER_EN``, bit 1 ``ADAPT_EN``,
                                               bits 7:4 ``SPK_MUTE`` (release 1.1)
0x008    ``STEP``         RW      0            bits 14:0 ``MU``, bits 19:16 ``DSHIFT``,
                                               bits 27:24 ``GSHIFT``
0x00C    ``LEAK``         RW      0            bits 4:0 ``LEAK``
0x010    ``STATUS``       RO      0            see below
0x014    ``IRQ_EN``       RW      0            one enable per interrupt flag
0x018    ``IRQ_FLAGS``    W1C     0            bit 0 ``HOP_DONE``, bit 1 ``FRAME_OVERRUN``,
                                               bit 2 ``HOP_OVERRUN``, bit 3 ``CLEAR_DONE``,
                                               bit 4 ``CORE_RESET``
0x01C    ``CMD``          WO      0            bit 0 ``CLEAR``: clear all weights; reads 0
0x020    ``WIN_ADDR``     RW      0            bits 12:9 bank, bits 8:0 word
0x024    ``WIN_DATA``     RW      --           window data; each access increments
                                               ``WIN_ADDR`` by one
0x028    ``HOP_COUNT``    RO      0            bits 15:0 hops committed since the later of
                                               the two resets
=======  ===============  ======  ===========  ===========================================

``STATUS`` shows core state, so an APB reset alone does not change it.
Its fields:

=====  ===================  =====================================================
Bit    Name                 Meaning
=====  ===================  =====================================================
0      ``CORE_READY``       the core is out of reset and has cleared its history
1      ``HISTORY_READY``    256 frames have been accepted since the core reset
2      ``HOP_BUSY``         a hop is running (phases 1 to 4)
3      ``CLEAR_BUSY``       a clear is pending or running
4      ``FRAME_OVERRUN``    a frame has been ignored for spacing since the last
                            core reset (sticky until the core reset)
5      ``HOP_OVERRUN``      a hop end found the previous hop running (sticky
                            until the core reset)
=====  ===================  =====================================================

``apb_irq`` is 1 while any bit of ``IRQ_FLAGS & IRQ_EN`` is 1. The flags are
set by core events and cleared by writing 1. Core events reach
``IRQ_FLAGS``, and core state ``STATUS``, within 5 ``apb_pclk`` cycles.
``CORE_READY`` is set within 600 ``core_clk`` cycles after the release.
``CLEAR_DONE`` is set within 2,500 ``core_clk`` cycles after the
``CMD.CLEAR`` access completes.

``CMD`` reads 0. A ``CMD`` write with ``CLEAR`` at 0 has no effect and
completes with no wait state. Writes to ``ID``, ``STATUS`` and
``HOP_COUNT`` are ignored and complete without ``apb_pslverr``.

Window banks (``WIN_ADDR`` bits 12:9): 0 to 5 are ``u_wgt0`` to ``u_wgt5``,
6 and 7 are ``u_sec0`` and ``u_sec1``, 8 and 9 are ``u_his0`` and ``u_his1``.
A ``WIN_DATA`` access with bank 10 to 15, or one refused because the core
is in reset, completes with ``apb_pslverr``, transfers nothing and still
increments ``WIN_ADDR``. The increment carries
from bit 8 into the bank field and wraps at 0x1FFF to 0.

Secondary paths and weights
---------------------------

Software loads the secondary paths as spectra through the window: bin f of
the path from speaker k to microphone m is a Q15 complex word at word
``(k mod 2)*256 + m*64 + f`` of bank 6 (speakers 0 and 1) or bank 7
(speakers 2 and 3). The path's impulse response, including its delay, must
fit within 66 samples, because longer paths wrap around in the filtered
reference (see the specification's Gradient constraint section). Weights are
Q30 words, tap t of speaker k at word ``4t + k`` of bank r for reference r.
A core reset does not clear the weights. Software clears them with
``CMD.CLEAR`` or loads them before it sets ``FILTER_EN``.

Revision
--------

``ID.REVISION`` (bits 7:0) is 0x01 in releases 1.0, 1.1 and 1.2, and 0x02
in release 1.3, whose tie cells were rewired on metal. From release 1.2 on, each of its bits comes from one output of its own tie cell
(``u_apb.g_revision[b].u_tie``), whose other output holds the other value
beside it, so a later metal-only change can give the block a new revision
without new base layers. Software reads ``REVISION`` to tell metal revisions
apart. Release 1.2 has the function of 1.1 and reads the same ``ID``, so
software need not tell them apart. Releases 1.0 and 1.1 also read the same
``ID``, and are told apart as the next section describes.

Loudspeaker mute
----------------

``CTRL.SPK_MUTE`` bit 4+k mutes loudspeaker k, so that software can take a
channel that the amplifier diagnostics found faulty out of the control loop
while the other three run on. It was added in release 1.1. Release 1.0 reads
bits 7:4 as 0 and ignores writes to them, and ``ID`` is the same in both, so
software tells them apart by writing ``SPK_MUTE`` with ``FILTER_EN`` and
``ADAPT_EN`` at 0 and reading it back. A driver written for 1.0 must write
bits 7:4 of ``CTRL`` as 0. While loudspeaker k is muted:

- ``spk_drv<k>`` is 0 from the first loudspeaker frame that uses the mask
  (see below), and holds its last value until then. For the same
  ``smp_ref`` and ``smp_err`` samples, the other three drives and the other
  loudspeakers' weights are bit for bit those of a run with no loudspeaker
  muted.
- every hop commit leaves every weight of loudspeaker k unchanged, for all
  six references and all taps, so that the filter does not wind up against a
  channel that no longer acts. Neither its deltas nor leakage are applied.
  The other loudspeakers' weights are committed as before. A commit that
  holds every loudspeaker still runs its sweep, sets ``HOP_DONE`` and counts
  in ``HOP_COUNT``.

``SPK_MUTE`` is a setting like ``FILTER_EN``. Every settings request (after a
``CTRL``, ``STEP`` or ``LEAK`` write) carries all four bits to the core with
the other settings, and the core takes them into use in two places:

- The drive mask is taken at each accepted frame, with ``FILTER_EN``, and
  all four drives of one frame use one value. A frame whose ``smp_valid``
  comes before a ``CTRL`` write completes uses the value of an earlier
  write. One that comes 1 us or more after it uses the new value. The 1 us
  covers a settings request already in flight and this one, about 300 ns
  together. A frame in between may use either. After an APB reset that ended
  a ``WIN_DATA`` transfer, the core can still be serving that access for up
  to about 34 us, and the settings follow within 1 us after it completes.
- The weight hold is taken at the start of each hop's commit sweep, with
  ``LEAK``. From release 1.3 this is the first of two terms of the hold
  (see Hold after the mute is cleared), and the bounds below give when a
  write reaches that term. The whole sweep, and a pass that completes it, uses that one
  value, so every held word is held and no other. A ``CTRL`` write that
  completes 1 us or more before the ``smp_valid`` of a hop's last frame
  applies to that hop's commit. One that completes after that hop's
  ``HOP_DONE`` applies to the next commit. One in between applies to either.

A pass that completes a commit sweep (see the specification's Commit and pass
handover) multiplies with the weights that the sweep writes, so a held
loudspeaker's filter uses its unchanged weights in that frame too.

Hold after the mute is cleared (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hop's deltas for loudspeaker k depend on k's drives only through the
microphone samples, which carry k's sound through the secondary paths (see
the specification's Hold after a mute). The drive of frame j reaches the
microphone samples of frames j+1 to j+65, and the hop ending at frame n uses
the microphone samples of frames n-63 to n. A frame whose drive mask mutes
k is called a muted frame of k. From release 1.3 the commit of the hop ending
at frame n holds loudspeaker k when either holds:

- ``SPK_MUTE`` bit k is set in the core at the commit start (as in 1.1 and
  1.2);
- any of frames n-128 to n-1 is a muted frame of k.

Every muted frame therefore holds exactly the commits of the next two hop
ends after it, wherever it lies in its hop, and the hold ends with the
commit of the second hop end after the last muted frame. Frames with
``n mod 64 = 63`` count as hop ends for this rule from frame 0, also before
frame 255 where no hop runs, so a mute in the first 255 frames holds only
the hops that its drives reach. No commit applies to loudspeaker k a delta
computed from the microphone samples of frames that a muted drive reached.
The references and the secondary paths do not depend on the drives, so no
other history carries the mute. A held commit drops the deltas and the
leakage of k, as the mute's hold does, and the other loudspeakers are
committed as before.

In release 1.2 and earlier only the first rule applies. There the first
commit after the mute is cleared applies one step of the normal size that
was computed while the loudspeaker was silent, and so may the one after
it. Software for those releases avoids the steps by clearing ``SPK_MUTE`` in
the write that clears ``ADAPT_EN``, which abandons the hop in flight, and
setting ``ADAPT_EN`` again after two hop ends. Release 1.3 needs no such
step, and the old sequence still works there.

==============================================  =================================================
Case (release 1.3)                              Commits that hold loudspeaker k
==============================================  =================================================
Mute set and cleared between two commit         every hop end after the first muted frame up to
starts, shorter than a hop                      the second after the last one: with muted frames
                                                within n-63 to n-1 only, the hops ending at n
                                                and n+64; a muted hop-end frame n adds n+128
Mute cleared while a commit sweep runs          the running sweep keeps the hold that it
                                                started with; then the next two hop ends after
                                                the last muted frame
Mute set again while the extended hold runs     every commit that starts while muted, then the
                                                next two hop ends after the new last muted frame
Two loudspeakers cleared at different times     each loudspeaker by its own muted frames
``CMD.CLEAR`` while a loudspeaker is held       every weight is written 0; held commits after it
                                                keep k's weights at 0; the count of hop ends
                                                is not changed
``ADAPT_EN`` cleared and set again              hop ends count whether or not a hop runs, so a
                                                hop skipped while adaptation was off uses up its
                                                place in the count
Core reset                                      no hold is left: the count restarts with frame
                                                0, and no frame before the reset reaches a hop
APB reset                                       the core's copies of ``SPK_MUTE`` return to 0,
                                                and the count from the last muted frame runs on
A frame within 1 us of the clearing write       the frame counts by the drive mask that it used,
                                                which ``spk_drv<k>`` shows (0 while muted)
``WIN_DATA`` write to a held loudspeaker        the word is written; every held commit keeps
                                                it, and passes multiply it (the loudspeaker is
                                                driven once its drive mask no longer mutes it)
==============================================  =================================================

The mute has no effect on anything else:

- ``CMD.CLEAR`` writes every weight to 0, muted or not.
- ``WIN_DATA`` reads and writes reach a muted loudspeaker's weights as any
  others. A weight written while its loudspeaker is muted is kept by every
  hop commit until the mute is cleared (from release 1.3, until the hold
  after the mute ends). It is multiplied in every pass, and
  drives loudspeaker k once the mute is cleared.
- With ``FILTER_EN`` at 0 every drive is 0, muted or not. With ``ADAPT_EN`` at
  0 no hop runs and no weight changes, and ``SPK_MUTE`` keeps its value for
  the commits that follow once adaptation resumes.
- With ``ADAPT_EN`` at 1 and ``FILTER_EN`` at 0, hops run and commit deltas
  computed from microphone samples that no drive reached, so the weights
  wind up. Software keeps ``ADAPT_EN`` at 0 while ``FILTER_EN`` is 0.
- After either reset ``CTRL`` reads 0 and the core's copies of ``SPK_MUTE``
  return to 0 with the other settings. Software writes ``SPK_MUTE`` in the
  ``CTRL`` write that sets ``FILTER_EN``, or before it, so that a faulty
  channel is never driven in between.

Transfers
---------

Every access waits at least until ``apb_pready``, which comes from a
register, so the first access cycle after the APB reset ends is extended and
not lost. Accesses to ``ID``, ``CTRL``, ``STEP``, ``LEAK``, ``STATUS``,
``IRQ_EN``, ``IRQ_FLAGS`` and ``HOP_COUNT`` complete in the APB domain with no
wait state. A write to ``CTRL``, ``STEP`` or ``LEAK`` is then sent to the core
in the background. ``CMD`` and ``WIN_DATA`` are sent to the core through the
request handshake, and the access completes when the core answers. A ``CMD``
or ``WIN_DATA`` access that arrives while an earlier request is still under
way waits for it.

A ``WIN_DATA`` access waits in the core while the engine owns its bank:

===============  =================================================
Banks            Owned by the engine during
===============  =================================================
weights          every pass, commit and clear
secondary paths  phase 2
history          every pass and frame write, the history clear, phase 1 loads
===============  =================================================

A pass lasts about 540 cycles and phase 2 about 3,600, so the longest wait
is about 34 us. The two ports of one bank never meet on one word.

Outcomes where requests meet
----------------------------

==============================================  =================================================
Case                                            Outcome
==============================================  =================================================
``WIN_DATA`` access during a pass, commit or    waits until the owner is done, then completes
clear, phase 2 or a phase-1 load                with the data of that moment
Frame during a pass                             cannot happen: a pass ends within 560 cycles and
                                                frames closer than 1,024 are ignored
Frame below the minimum spacing                 ignored, ``FRAME_OVERRUN`` set
Frame during phase 1                            the hop pauses, the pass runs with the old
                                                weights, the hop resumes
Frame during phases 2 and 3                     the pass runs with the old weights while the
                                                hop runs on
Frame during a commit or clear sweep            the pass completes the sweep and uses the new
                                                weights for every tap
Hop end while the previous hop runs             hop skipped, ``HOP_OVERRUN`` set
``STEP``, ``LEAK`` or ``CTRL`` written mid-hop  taken at the next hop start (``MU``, ``DSHIFT``,
                                                ``GSHIFT``, ``ADAPT_EN`` set), the next commit
                                                (``LEAK``, ``SPK_MUTE`` at the commit start;
                                                from 1.3 also the frames' drive masks), the
                                                next frame
                                                (``FILTER_EN``, ``SPK_MUTE`` drive mask).
                                                The block starts a hop 517 cycles after its
                                                last frame's ``smp_valid``, 14 cycles before
                                                that frame's ``spk_valid``. A ``STEP`` or
                                                ``CTRL`` write that completes 1 us or more
                                                before the ``smp_valid`` of a hop's last frame
                                                applies to that hop, one that completes after
                                                that frame's ``spk_valid`` to the next hop,
                                                and one in between to either
``SPK_MUTE`` set or cleared during a commit     the running sweep keeps the value that it
                                                started with; the drive mask changes at the
                                                next frame; from release 1.3 the next two hop
                                                ends after the last muted frame are held
``CMD.CLEAR`` with a loudspeaker muted          every weight is written 0
``ADAPT_EN`` cleared during phases 1 to 3       the hop is abandoned at once, without commit
``ADAPT_EN`` cleared during a commit            the commit completes
Hop end while a clear is pending or running     hop skipped, no flag
``CMD.CLEAR`` then ``WIN_DATA`` to a weight     served in order: the clear is queued, the window
                                                access waits until the clear has finished, so the
                                                written value stays
W1C write and a new event in one APB cycle      the flag is set
``CTRL`` write while the core reset is seen     ``CTRL`` is cleared
``CMD.CLEAR`` during a hop                      phases 1 to 3 are abandoned; a running commit
                                                finishes first; then every weight is written 0
Two ``CMD.CLEAR`` before the first completes    one clear
==============================================  =================================================

Resets
------

==============================  =================================================
Case                            Outcome
==============================  =================================================
``core_rst_n`` alone            the core resets as in the specification's Core
                                reset section. The APB registers keep their
                                values, except that ``CTRL`` (``SPK_MUTE``
                                included), ``HOP_COUNT`` and
                                the flags ``HOP_DONE``, ``FRAME_OVERRUN``,
                                ``HOP_OVERRUN`` and ``CLEAR_DONE`` are cleared
                                while the reset is seen, and the ``CORE_RESET``
                                flag is held set while the reset is seen, so a
                                W1C of it has no effect until then. The core's
                                copies of
                                ``SPK_MUTE`` are reset to 0, so no loudspeaker
                                is muted after the release until software
                                writes ``CTRL`` again. From release 1.3 the
                                hold after a mute is cleared as well.
                                Events of the core's earlier state
                                are stale, so none survives. An access to ``CMD``
                                or ``WIN_DATA`` that is waiting or arrives while
                                the core is in reset completes at once with
                                ``apb_pslverr`` (reads of ``CMD`` and ``CMD``
                                writes with ``CLEAR`` at 0 included); a write
                                then either completed in full before the reset
                                or did not happen.
                                After the release the settings are sent to the
                                core again before the next ``CMD`` or
                                ``WIN_DATA`` access is served.
``apb_presetn`` alone           the APB registers return to their reset values,
                                ``apb_pready`` is 0, and a request that the core
                                is serving completes there unchanged: the core
                                keeps a busy level from taking a request until
                                its acknowledge falls, and after the reset the
                                APB side starts nothing until that level and the
                                acknowledge are low. The settings (all enables
                                0) are sent to the core ahead of the next
                                ``CMD`` or ``WIN_DATA`` request and take effect
                                within 1 us, or within 1 us after the core
                                completes a request that the reset ended (at
                                most about 34 us, see Transfers); accesses to
                                the other registers complete meanwhile. The
                                core's mute copies return to 0 with them. A commit already running
                                keeps the hold that it started with. From
                                release 1.3 the hold after the last muted
                                frame runs on (see Loudspeaker mute). The core
                                keeps its history and weights.
Both together                   as each alone. ``CORE_RESET`` is set if the core
                                reset is still seen after the APB reset ends.
First access after a reset      waits for ``apb_pready``; not lost. The APB
                                side sees the core reset through a two-flop
                                synchronizer. A ``CMD`` or ``WIN_DATA`` access
                                whose setup phase is sampled by the first
                                ``apb_pclk`` rising edge after ``core_rst_n``
                                rises completes with ``apb_pslverr``, by the
                                second or third may do either, and by a later
                                one waits until the core has taken the
                                settings and then completes normally.
Frame just after a core reset   ignored for 1,024 cycles after the release
==============================  =================================================
