Kyle-RNC specification
======================

Kyle-RNC is the road-noise controller of the audio SoC. Six accelerometer
references and four error microphones arrive as one frame per 4 kHz sample.
A time-domain control filter drives four loudspeakers from every frame, so the
loudspeakers see no block delay. Every 64 frames a frequency-domain filtered-x
LMS hop computes a new set of weights and commits it to the filter.

The block runs on one core clock of 106 MHz and has an APB slave on its own
50 MHz clock. It is built flat as one sign-off level, ``kyle_rnc``, in sky130hd
with 15 SRAM macros of one size. The ports and registers are specified in the
interface specification (Kyle-RNC interface); this document gives the
algorithm, the units, the schedule, the memory map, the clocks and resets, and
the floorplan.

Rates and budgets
-----------------

=============================  =============================================
Quantity                       Value
=============================  =============================================
Core clock ``core_clk``        106 MHz, 9.433 ns
Nominal frame spacing          26,500 core cycles (4 kHz)
Minimum frame spacing          1,024 core cycles
Hop                            64 frames
Control filter                 6 references x 4 loudspeakers x 128 taps
Secondary paths                4 loudspeakers x 4 microphones x 64 bins
Transform                      256-point real FFT, 15.625 Hz bins, bins 0 to 63 kept
Speaker latency                at most 560 cycles from ``smp_valid`` to ``spk_valid``
Hop latency                    at most 26,500 cycles from the hop's last ``smp_valid``
                               to the last weight write of that hop
=============================  =============================================

We count hop latency (``hop_cycles``) from the cycle in which the hop's last
frame is accepted to the cycle of the last weight write of its commit.

Number formats
--------------

All arithmetic is two's complement and bit-exact between the RTL and the
reference model. We use these operators:

- ``rnd(v, s)`` is ``(v + 2**(s-1)) >> s`` with an arithmetic shift, for s >= 1,
  and v for s = 0.
- ``sat(v, b)`` clamps v to ``[-2**(b-1), 2**(b-1) - 1]``.
- A complex word is 32 bits, real part in bits 15:0 and imaginary part in bits
  31:16, each a signed 16-bit value.
- ``cmul(a, w)`` multiplies a complex word by a Q15 complex coefficient.
  With ``pr = a.re*w.re - a.im*w.im`` and ``pi = a.re*w.im + a.im*w.re``
  (exact, 33 bits) the result is ``(sat(rnd(pr,15),16), sat(rnd(pi,15),16))``.

Samples are Q15 (16 bits). Weights are Q30 in 32 bits, so a weight of 1.0 is
``2**30``. Loudspeaker drives are Q23 in 24 bits.

Twiddle table
~~~~~~~~~~~~~

One table of 128 entries serves every transform. Entry k holds
``W[k] = (floor(32767*cos(pi*k/128) + 0.5), floor(-32767*sin(pi*k/128) + 0.5))``,
that is ``exp(-j*pi*k/128)`` in Q15. The 128-point transform uses
``W[2*i]`` for ``exp(-j*2*pi*i/128)``.

Algorithm
---------

Frames are numbered from 0, the first frame accepted after a core reset. A hop
ends at every frame n with ``n mod 64 = 63`` and ``n >= 255``. For that hop:

- ``x_r[i]``, i = 0..255, is reference r at frames ``n-255+i``.
- ``e_m[i]`` is 0 for i = 0..191 and microphone m at frame ``n-255+i`` for
  i = 192..255.

Forward transform
~~~~~~~~~~~~~~~~~

1. Pack ``z[i] = (x[2i], x[2i+1])`` for i = 0..127.
2. Run a 128-point radix-2 decimation-in-time FFT in place, input in 7-bit
   bit-reversed order. In stage s (s = 1..7, half span ``h = 2**(s-1)``) each
   butterfly takes ``a = v[p]``, ``b = v[p+h]`` with ``p = g*2h + q``,
   q = 0..h-1, and ``t = cmul(b, W[2*q*64/h])``. It writes
   ``v[p] = sat(rnd(a + t, 1), 16)`` and ``v[p+h] = sat(rnd(a - t, 1), 16)``
   on each part. The saturation acts only in the corner ``a = 32767``,
   ``t = -32768``, which full-scale square waves reach.
3. Split, for k = 0..63: ``A = Z[k]``, ``B = conj(Z[(128-k) mod 128])``,
   ``P = rnd(A + B, 1)`` exact in 17 bits, ``Q = sat(rnd(A - B, 1), 16)``,
   ``V = (W[k].im, -W[k].re)``, and ``X[k] = sat(rnd(P + cmul(Q, V), 1), 16)``
   on each part. The conjugate of -32768 needs 17 bits, so P and Q can reach
   32768 in that corner, and Q saturates there. Real input blocks never reach
   it; only arbitrary Z words do.

The result is ``X[k] = FFT256(x)[k] / 256`` to within rounding for inputs
below about 0.8 of full scale. Above that the twiddle products saturate now
and then, so the references should keep 2 dB of headroom.

Filtered references and gradient spectra
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For speaker k, reference r and bin f = 0..63, with ``S_km[f]`` the loaded
secondary path (Q15 complex):

- ``Y_m = cmul(X_r[f], S_km[f])`` for m = 0..3.
- ``acc = sum over m of conj(Y_m) * E_m[f]``, computed exactly in 40 bits:
  real part ``Y.re*E.re + Y.im*E.im``, imaginary part ``Y.re*E.im - Y.im*E.re``.
- ``G_rk[f] = (sat(rnd(acc.re, gshift), 16), sat(rnd(acc.im, gshift), 16))``,
  with ``gshift`` the 4-bit gradient shift (0 to 15) in force for the hop.

The gradient shift sets the gain ahead of the first rounding. With a
bin-centred tone, unit secondary paths and two microphones, a tone at -40
dBFS with an error at -51 dBFS gives an accumulator of about 4,000, and a
fixed shift of 13 rounds every bin of G to zero, so no step size could
restart adaptation. At -16 dBFS on both signals and a shift of 13, G reaches
about 410 and g about 820, so the inverse transform does not saturate. Software lowers the shift by one for every 6 dB that the signals
fall below that level.

Gradient constraint
~~~~~~~~~~~~~~~~~~~

The inverse uses only the 64 kept bins. The imaginary part of ``G[0]`` is
dropped, because the time-domain gradient is real. For j = 0..127:

- ``A_j = G[j]`` for j = 1..63, ``A_0 = (G[0].re, 0)``, else 0.
- ``B_j = conj(G[128-j])`` for j = 65..127, else 0.
- ``U_j = (W[j].im, W[j].re)``, that is ``j*exp(+j*pi*j/128)``.
- ``Z[j] = sat(A_j + B_j + cmul(A_j - B_j, U_j), 16)`` on each part, where
  ``A_j - B_j`` is saturated to 16 bits before the product.

``Z`` is stored in bit-reversed order and transformed by the 128-point
inverse FFT: the same stages as the forward one, with ``conj(W[2*q*64/h])``
as twiddle and ``sat(a + t, 16)``, ``sat(a - t, 16)`` in place of the halving.
Output word i holds ``g[2i]`` (real part) and ``g[2i+1]`` (imaginary part).
Taps 0 to 127 (words 0 to 63) are kept.

This is a band-limited circular correlation of the filtered reference with the
error, not the exact linear one. An impulse pair at lag 255 leaves 0.32 of its
value at tap 0. The control filter still converges on road noise, which the
model's convergence case shows. Because the error block holds the last 64
frames and the taps reach 127, the correlation uses filtered-reference samples
65 to 255 of the block. A secondary path, including its delay, must therefore
fit within 66 samples (16.5 ms), or the filtered reference wraps around.

Step size, leakage and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``d_rk[t] = sat(rnd(g[t]*mu, 15), 16)``, with ``mu`` the 15-bit step size
  (0 to 32767) in force for the hop.
- At commit, ``w_rk[t]`` becomes
  ``sat(w - L - (d << dshift), 32)``, where ``L = w >>> leak`` for
  ``leak`` = 1 to 31 and 0 for ``leak`` = 0, and ``dshift`` is 0 to 15. The
  difference is formed in 48 bits before saturation.
- A loudspeaker that the commit holds (``SPK_MUTE``, see Loudspeaker mute)
  keeps ``w_rk[t]`` unchanged for every r and t: its deltas and its leakage
  are dropped.

Output filter
~~~~~~~~~~~~~

For frame n and speaker k,
``acc_k = sum over r = 0..5 and t = 0..127 of w_rk[t]*x_r(n-t)``, exact in
58 bits, and ``spk_drv_k = sat(rnd(acc_k, 22), 24)``. Samples of frames before
the first accepted frame count as 0. While the filter is disabled the drives
are 0, and ``spk_drv_k`` is 0 while loudspeaker k is muted.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
   * - Front end
     - ``rnc_frontend``
     - frame register, spacing check, history writes, history clear after reset
   * - FFT engine
     - ``rnc_engine``, ``rnc_fft``, ``rnc_lane``, ``rnc_twiddle``
     - hop engine, address generation for loads, forward and inverse transforms, the lane datapath
   * - Bin stage
     - ``rnc_bins``
     - filtered references and gradient spectra (phase 2)
   * - Update
     - ``rnc_update``
     - inverse transforms and deltas (phase 3)
   * - Output filter
     - ``rnc_outfilt``
     - passes, commit and clear sweeps, speaker sums
   * - Sequencer
     - ``rnc_seq``
     - hop start, phases, pause and drain around passes, window accesses
   * - APB and crossing
     - ``rnc_apb``, ``rnc_cdc``
     - registers in the APB domain, request handshake, settings and status crossing
   * - Wrappers
     - ``rnc_sram``, ``rnc_clkgate``, ``rnc_sync``, ``rnc_rstsync``
     - SRAM with capture registers, clock gate, synchronizer, reset synchronizer

``NUM_LANES`` is 4. Each lane serves one loudspeaker in phases 2 and 3 and
works in its own pool bank. Two lanes would need about 28,300 cycles a hop
at the nominal spacing and three about 27,000, both over the 26,500 limit,
and the pool map has one bank for each speaker, so 4 is the only count that
this schedule supports. The first synthesis at four lanes gave 67,694 cells
(0.70 mm2), and about 99,700 placed cells with taps, scan and repair. Four
lanes is the count tried and chosen; the run table records it.

Lane
~~~~

A lane is a complex datapath with a three-stage 16x16 complex multiplier, a
pre-adder, a post-adder with rounding and saturation, and a 40-bit complex
accumulator. It performs one of these operations on every issued cycle:

- forward or inverse butterfly on ``(a, b)`` with twiddle index q;
- forward or inverse split step on ``(A, B)``;
- complex product ``cmul`` with a rounded 16-bit result;
- conjugate product accumulated into the 40-bit accumulator, with a rounded
  and saturated read-out;
- scaling by the step size.

A butterfly needs two reads and two writes of one bank, and the bank has one
read port and one read-write port, so a lane completes one butterfly every two
cycles. A stage ends when its last write has left the pipeline, because the
next stage reads those words.

Hop schedule
------------

A pass is the output filter's work for one frame: one sweep of 512 words of
all six weight banks. It has absolute priority. Phases 2 and 3 use only the
pool and secondary-path banks, so they run on during a pass. In phases 1 and 4
the pass shares banks with the hop: when a frame is accepted the sequencer
stops issuing hop operations and waits until the engine's pipeline and the
commit's writes have drained (at most 12 cycles). The pass then runs, the
frame is written to history, and the hop continues where it stopped.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work (four lanes)
     - Cycles
   * - 1
     - Load references 0 to 3 into lanes 0 to 3 (area 0), references 4 and 5
       and microphones 0 and 1 into lanes 0 to 3 (area 128). Round 1
       (area 0) and round 2 (area 128) are each a 128-point FFT, a split and
       a copy of the four spectra to ``u_pool4``. Round 3 loads microphones
       2 and 3 into lanes 0 and 1 (area 0) and leaves their spectra there.
     - 4,225
   * - 2
     - Lane k forms ``G_rk`` for its speaker, bin by bin, references inner,
       with X and E broadcast.
     - 3,092
   * - 3
     - Lane k runs six inverse transforms and writes the deltas in place of
       G.
     - 7,013
   * - 4
     - Commit: one sweep of the weight banks.
     - 520

The phase lengths are the engine unit test's counts, without passes. The
engine needs about 14,850 cycles per hop with the commit. At the minimum frame
spacing a pass of about 540 cycles takes half of the time in phases 1 and 4,
so ``hop_cycles`` stays near 20,000, within the 26,500 limit; the bench's
workload measured 19,990. At the nominal spacing it is near 15,400.

All references are read from history within about 300 cycles after the hop's
own pass, before the next frame can arrive at the minimum spacing. The
microphones keep 128 frames of history, so their 64 frames are not overwritten
during a hop. No snapshot of the inputs is needed.

A hop starts only when adaptation is enabled, 256 frames have been accepted
since the core reset, no clear is pending, and the previous hop has finished.
A hop end that finds the previous hop still running is skipped and sets the
hop overrun flag. A hop end while a clear is pending or running is skipped
without that flag. Clearing ``ADAPT_EN`` or commanding a clear abandons a hop
that has not started its commit, at once. A commit that has started always
completes.

Commit and pass handover
~~~~~~~~~~~~~~~~~~~~~~~~

The commit and the clear are sweeps in the same word order as a pass. When a
frame arrives during a sweep that has read up to word a, the sweep stops
reading, its writes in flight drain, and the pass then updates words a to 511
on its way to the MACs and writes them back. Words below a are read as
written. Every pass therefore uses one hop's weights throughout, and the sweep
is complete when that pass ends. A clear is a commit that writes zero.

The sweep visits, for each tap pair p = 0..63, the words
``8p + {0, 4, 1, 5, 2, 6, 3, 7}``, so that speaker k's two taps come in
consecutive cycles and pool bank k can fetch its six delta words for the next
pair in the other six.

Memories
--------

All 15 macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.5 um).
Port 0 is read-write with a byte mask, port 1 is read-only. Inputs are taken
at the rising edge and read data appears after the falling edge, so every
``dout`` enters a capture register in ``rnc_sram`` at the next rising edge. A
read issued from a register at edge e is in the capture register after edge
e+2. No cycle writes a word on one port while the other port reads it.

=================  ============================================  ======================  ======================
Banks              Contents                                      Port 0                  Port 1
=================  ============================================  ======================  ======================
``u_wgt0..5``      weights of reference r, word ``4t + k``       sweep write-back, APB   pass and sweep reads
``u_sec0``         paths of speakers 0, 1: word                  APB                     phase 2
                   ``(k mod 2)*256 + m*64 + f``
``u_sec1``         speakers 2, 3, same layout                    APB                     phase 2
``u_his0``         references 0, 2, 4 and microphones 0, 2       frame writes, clear,    pass reads,
                                                                 phase 1 reads, APB      phase 1 reads
``u_his1``         references 1, 3, 5 and microphones 1, 3       as ``u_his0``           as ``u_his0``
``u_pool0..3``     lane k work, spectra, G and deltas            lane writes             lane reads, delta reads
``u_pool4``        spectra of references 0-5, microphones 0-1    copy writes             phase 2 reads
=================  ============================================  ======================  ======================

History holds two samples a word, the even frame in bits 15:0. Reference r
keeps 256 frames at words ``(r div 2)*128 + (s mod 256) div 2`` of bank
``r mod 2``. Microphone m keeps 128 frames at words
``384 + (m div 2)*64 + (s mod 128) div 2`` of bank ``m mod 2``. Frame
writes use the byte mask, so the other half of the word is kept.

Pool bank k (k = 0..3):

- words 0 to 127: work area 0 (rounds 1 and 3, and every inverse transform);
  microphones 2 and 3 leave their spectra in words 0 to 63 of banks 0 and 1
  for phase 2;
- words 128 to 255: work area 128 (round 2);
- words 128 to 511: ``G_rk[f]`` at ``128 + r*64 + f`` in phase 2, then the
  deltas of reference r at ``128 + r*64 + p``, tap 2p in bits 15:0 and tap
  2p+1 in bits 31:16.

``u_pool4`` holds spectrum c at words ``c*64 + f``, with c = 0..5 the
references and 6, 7 microphones 0 and 1.

The SRAM view's delay and check tables end at 0.04 ns of input slew, and it
limits the address and mask pins to that, which no sky130hd cell meets at ss
(a ``buf_16`` gives about 0.046 ns into one bare pin). Beyond 0.04 ns the
timer extrapolates the SRAM's arcs, so the flow keeps that short. It holds
every data, address, mask and control input (``din0``, ``addr0``,
``addr1``, ``wmask0``, ``csb0``, ``csb1``, ``web0``) to 0.15 ns at ss, in its
copy of the view. A ``buf_4`` gives 0.13 ns into 24 fF at ss, which is one
pin (6.9 fF) and about 100 um of met2, so a driver beside each pin group
meets the limit with margin. Sign-off holds these pins to the constraints'
0.75 ns, since the timers accept no limit on a single pin, and SRAM paths
remain estimates.

The bottom-edge pins face a channel and get their drivers from repair. The
pins on the short edges face the gaps between columns, which have no rows,
so each gets a ``buf_16`` of its own, fixed before repair. Side pins within
60 um of a channel are driven from the channel corner. The address pins
140 to 185 um up the left edge (``addr0[8:2]``) and 68 to 97 um up the
right edge (``addr1[6:2]``) get a strip of rows beside them, outside the
halo, and their drivers stand next to them. A strip reaches past the second
met4 strap from the halo (29 to 57 um), so that its rows meet a strap of
each supply. Rows that met only one would get a short strap of their own
from the grid generator, on the reserved tracks.

Loudspeaker mute
----------------

Release 1.1 adds ``CTRL.SPK_MUTE`` (bits 7:4), one bit a loudspeaker, as a
functional ECO on the routed 1.0 layout. Its outcomes at the ports are in the
interface specification (Loudspeaker mute). The change keeps to the existing
structure, so that the patch to the routed netlist stays small:

- The APB side holds the four bits beside ``FILTER_EN`` and ``ADAPT_EN`` in
  ``rnc_apb``, cleared by the APB reset and while the core reset is seen, as
  the rest of ``CTRL``.
- A settings request carries them in bits 3:0 of the request address, which
  settings did not use, so the crossing gains no flop. The payload address
  loads the mute bits when a settings request is launched and the window
  address otherwise, under the same idle condition as before.
- ``rnc_seq`` takes them into a core copy with the other settings, and into a
  frame copy at each accepted frame (with ``frame_filter_en``) and a commit
  copy at each commit start (with ``commit_leak``). All three are on the
  ungated core clock and are reset by the core reset.
- ``rnc_outfilt`` clears speaker k's drive with the filter enable when the
  frame copy's bit k is set. In the update stage, the commit copy's bit for
  the word's speaker (``tag_word[2][1:0]``) turns off the delta and leakage
  terms, ``update_on & ~sweep_is_clear``, so a hop commit writes the weight
  back unchanged and the MACs of a pass that completes the sweep use it. The
  clear term, the write strobe and ``sweep_done`` are not touched, so a clear
  still writes zero and every sweep ends as before.

=====================  ======  ================================================
Where                  Flops   Gates (before repair buffers)
=====================  ======  ================================================
``rnc_apb``            4       write and reset terms, 4 read-back terms
``rnc_cdc``            0       4 selects on ``settings_pending`` ahead of the
                               payload address bits 3:0
``rnc_seq``            12      load enables of the core, frame and commit copies
``rnc_outfilt``        0       one drive-enable gate a loudspeaker and leaf of
                               the enable tree, a 4-to-1 select and one gate on
                               the delta and leakage enable
=====================  ======  ================================================

Every new flop is a scan flop on one of the 12 chains and sits beside the
register whose load enable it shares. The new delay lies on the delta and
leakage enable (one select and one gate on a path of one cycle) and on the
drive registers' load term. Hop and speaker latency do not change.

Hold after a mute (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1.1 and 1.2 the hold is taken at the commit start only, so a commit that
starts after the mute is cleared applies deltas computed while the
loudspeaker was silent. Release 1.3 extends the hold to every commit whose
deltas the mute reached. We derive the extent from the data flow of the
hop ending at frame n (Algorithm):

- The references ``x_r`` (frames n-255 to n) are accelerometer signals, and
  the secondary paths ``S_km`` are loaded by software. Neither depends on
  the drives, so the filtered references carry no trace of a mute.
- The error block holds microphone frames n-63 to n. A drive leaves the
  block after its frame's samples were taken, so the drive of frame j
  reaches the microphones from frame j+1 on, and a secondary path,
  including its delay, fits within 66 samples (Gradient constraint), so it
  reaches them up to frame j+65.
- A muted frame j therefore reaches the hop ending at n exactly when
  ``j+1 <= n`` and ``n-63 <= j+65``, that is for ``j < n <= j+128``.

128 frames hold exactly two hop ends, so a muted frame reaches the hops of
the next two hop ends after it, whatever its place in its hop. The count
starts at each muted frame and ends with the second hop end after the last
one. The commit of the hop ending at n holds loudspeaker k if k is muted in
the core at the commit start, as before, or if any of frames n-128 to n-1
was a muted frame of k. Hop ends are counted from frame 0 by
``n mod 64 = 63``, before frame 255 too, so that the rule is the same
for every frame.

``rnc_seq`` keeps three flops a loudspeaker, on the ungated core clock and
reset by the core reset. A hop end is an accepted frame with
``frame_number[5:0] = 63``.

=====================  ==========================================================
Register               Update
=====================  ==========================================================
``mute_seen[k]``       ``(frame_spk_mute[k] | mute_seen[k]) & ~hop_end``: a muted
                       frame since the last hop end
``mute_seen_last[k]``  takes ``mute_seen[k]`` at a hop end: a muted frame in the
                       64 frames before that
``mute_hold[k]``       takes ``mute_seen[k] | mute_seen_last[k]`` at a hop end:
                       the hold for the hop that ended last
=====================  ==========================================================

The frame copy takes a frame's mask in the cycle after the accept, so in the
cycle of the hop end of frame n ``mute_seen`` covers frames n-64 to n-1, and
is cleared, and the cycle after it takes frame n's mask. ``mute_seen_last``
then covers frames n-128 to n-65, and ``mute_hold`` is the rule's second
term for the hop ending at n. The commit of that hop starts within its
26,500-cycle latency, before the next hop end 64 frames (at least 65,536
cycles) later. For loudspeakers 1 to 3 the commit copy takes
``spk_mute | mute_hold``. Loudspeaker 0's hold joins after the commit copy,
at the update stage (``spk_hold = commit_spk_mute | mute_hold`` for that
bit), because the metal-only change found its spare cells there (see
below). Both give the sweep the same hold, since ``mute_hold`` does not
change between a hop end and that hop's commit. Passes, drives and the
clear are unchanged.

Release 1.3 made the change on the 1.2 layout on metal alone, from its
spare cells (``eco/mute_hold/netlist.tcl`` at ``5af1419``). From release
1.4 the hold is ordinary RTL in ``rnc_seq`` and joins at the commit copy
for all four loudspeakers. The 1.3 netlist change was:

- The hop end is formed beside the frame number registers from an ``a32o``
  and a ``mux4`` (three-input ANDs), an ``a21o`` and a ``mux2``, and reaches
  the four groups through three spare buffers in a chain.
- Each loudspeaker takes one spare group for its three flops, a ``mux2`` and
  an ``and2b`` for ``mute_seen``, a ``mux2`` for ``mute_seen_last`` and a
  ``mux4`` for ``mute_hold``. The frame copy comes from the inverter that
  already carries it to the output filter, so the ``mux2`` selects on its
  inverse.
- The ORs of loudspeakers 1 to 3 stand in the group beside the sequencer and
  replace ``spk_mute`` at the commit copy's load term. Holds from farther
  groups come through those groups' buffers.
- Loudspeaker 0's OR stands beside the update stage's load of its commit
  copy.
- ``ID.REVISION`` goes to 0x02 by moving bits 0 and 1 between the outputs of
  their tie cells.

Only one spare group lies within 200 um of the sequencer's mute registers,
the next three 250 to 330 um away. A buffer drives about 400 um of wire
within the 0.75 ns slew limit, and a spare gate about 130 um. With every OR
ahead of the commit copy, the hop end and the three holds from far groups
would need one buffer more than the groups in reach hold. Putting
loudspeaker 0's OR at the update stage frees its group's buffer for the hop
end, at the cost of an OR on a path of the update stage (see the run
record).

Clocks, modes and resets
------------------------

=========  =============  ================================  ==============
Clock      Port           func                              shift
=========  =============  ================================  ==============
core       ``core_clk``   9.433 ns                          40 ns
APB        ``apb_pclk``   20 ns, asynchronous to core       40 ns
=========  =============  ================================  ==============

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1. Clock gates
(``rnc_clkgate`` on ``sky130_fd_sc_hd__sdlclkp``, test enable from
``scan_en``) stop the lanes outside hops and the output-filter MACs outside
passes and sweeps.

Core reset
~~~~~~~~~~

``core_rst_n`` is sampled by ``rnc_rstsync`` on ``core_clk``, so both its
assertion and its release take effect at clock edges. Two cycles after the
pin falls, every bank is deselected. One cycle later the rest of the core
logic is reset. Flops that drive SRAM inputs have no asynchronous reset. In
``scan_mode`` the synchronizer is bypassed. A write that is under way when the
reset is seen either completes in full or does not happen.

After the release the block clears both history banks, holds ``spk_drv`` at
zero, ignores frames for 1,024 cycles, and runs no hop until adaptation is
enabled and 256 frames have arrived. Weights and secondary paths are not
cleared by a reset; a
reset during a commit or a clear leaves them undefined, and software clears or
reloads them.

``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles and at least
6 ``apb_pclk`` cycles, with both clocks running, so that the APB side sees it.

APB reset
~~~~~~~~~

``apb_presetn`` resets the APB registers asynchronously and is released
through ``rnc_rstsync``. Request address and data are held in flops without
reset, which change only while the handshake is idle, so a request that the
core is sampling stays stable. After an APB reset the APB side waits until
the core's acknowledge is low. The settings (all enables 0) are sent to the
core ahead of the next ``CMD`` or ``WIN_DATA`` request and take effect within
1 us, or within 1 us after the core completes a request that the reset ended
(at most about 34 us, see the interface specification, Transfers); accesses
to the other registers complete meanwhile. ``apb_presetn`` must stay low for
at least 4 ``apb_pclk`` cycles.

Crossings
~~~~~~~~~

Requests from APB to the core cross by a four-phase request-acknowledge
handshake on ``rnc_sync``, with the payload held stable. Settings (enables,
step size, leakage, shift) reach core-domain copies through the same
handshake. Step size, shift and the adaptation enable are taken into use at
the next hop start, leakage and the mute's weight hold at the next commit,
the filter enable and the mute's drive mask at the next frame. Core events reach the APB side as toggles and status as levels,
through ``rnc_sync``. Every crossing has a ``set_max_delay`` of 9.433 ns.

Timing modes in the flow
------------------------

The flow times each mode as sign-off does. In func, ``scan_en`` and
``scan_mode`` are held at 0 by ``constraints/func.sdc``, so neither the
reset bypass nor the scan inputs of the flops are timed there. Shift is
timed in a pass of its own after the tree (``flow/shift_hold.tcl``), which
repairs hold, and repairs slew, capacitance and fanout on the scan-control
and reset trees with the controls set free, because the timer gives a net
held at a constant no slew. The repair rounds after global and after
detailed routing run while slew, capacitance, setup at ss or hold at ff
misses, three rounds at most, and log which of them held. After routing,
shift is timed again on the extracted wires. On the final layout the flow's
worst setup at ss and hold at ff must agree with sign-off's within 20 ps
(``make compare_timing``).

Power and clock budgets
-----------------------

The static drop limit is 3% of 1.80 V at the typical corner, 54 mV per rail,
with each SRAM counted at 6 mW. The 15 SRAMs alone draw 90 mW, about 50 mA,
and the logic adds its own share from the workload's activity. The grid has
met1 rails, met4 straps and met5 straps, and the met5 straps are the
block's supply pins, so the current comes in over the whole top of the block
and the drop is set by the met4 and met1 segments between straps.

The port budgets count from the mean arrival of the port's clock at the
block's registers, not from the clock pin. The constraints take that arrival
from the built tree at every corner, so clock insertion delay is outside
both budgets, and the port registers are held near the mean. The
loudspeaker outputs have 9.433 - 0.283 - 4.2 = 4.95 ns from the mean arrival
to the far end, which covers the register's offset from the mean,
clock-to-output, the output buffer and the wire to the pin. The sample
inputs have 9.433 - 0.283 - 3.8 = 5.35 ns from the pin to the registers.

The chip's clock tree must therefore clock the audio hub's registers at the
block's mean arrival of ``core_clk``, and the APB bridge's at that of
``apb_pclk``, at every corner and within their own skew budgets. The integration notes give that arrival for each corner and
clock. The port registers sit in the south strip under their pins, and the
tree keeps them within the sign-off window of the mean (the larger of 3% of
the period and 0.5 ns, with macros). Clock nets above the last buffer stage
route on met3 and met4 only. The 30 SRAM clock pins are balanced against
their capture registers.

Clock tree
----------

Release 1.1 reached its 11,900 ``core_clk`` sinks at a mean insertion of
5.655 ns at ss with 0.529 ns of skew, 12 to 14 stages deep, and the tree
builder's result moved by about 1 ns with the placement alone (run r12).
The tree builder hung the two clock gates under a root tree that spanned
the die and padded the rest to them. From this release the tree above the
taps is planned: its buffers stand at points computed from the floorplan,
and the tree builder works only below the taps. ``flow/cts.tcl`` builds
it, with its settings in the CLOCK TREE section of ``flow/settings.tcl``
(``cts_*``).

Points of the plan
~~~~~~~~~~~~~~~~~~

Every point is read from the floorplan in the database, not typed in: the
SRAM boxes give the macro columns and rows, the gaps between columns and
the channels between rows, the core box gives the strip under row 1 and the
channel over row 4, and the clock pins give the roots. With the present
floorplan (``reports/floorplan.rpt``), in um:

=========================  ===============================================
Feature                    Place
=========================  ===============================================
``core_clk`` pin           (2173.3, 0), south edge, met2
``apb_pclk`` pin           (0, 2544.9), west edge, met3
gap centres (x)            1059.9 (columns 1-2), 1893.0 (2-3),
                           2701.1 (3-4)
bands (x)                  20.2-1059.9, -1893.0, -2701.1, -3494.2:
                           one macro column each, cut at the gap centres
channels (y, centre)       C0 south strip 194.8, C1 879.3 (rows 1-2),
                           C2 1476.1 (rows 2-3), C3 2055.7 (rows 3-4),
                           C4 2588.7 (north)
centre of the macro grid   (1893.0, 1476.1): middle gap, middle channel
branch points              (1059.9 or 2701.1, 879.3, 1476.1 or 2055.7):
                           the outer gaps at the channels above rows 1, 2
                           and 3
=========================  ===============================================

Trunk, branches and taps
~~~~~~~~~~~~~~~~~~~~~~~~

- Trunk: ``T0`` beside the ``core_clk`` pin drives one wire north through
  the strip and up the middle gap to the centre of the grid (1,757 um), on
  met4 up the gap and met3 along the strip (with ``cts_trunk_stages`` 2
  through ``T1`` in the channel above row 1 at the middle gap). At the
  centre stand the quadrant drivers ``Q``.
- Branches: each quadrant driver feeds one wire along the middle channel to
  the outer gap of its side and up or down that gap to its branch point
  (1,413 um west, 1,389 um east), where the branch drivers ``B`` stand, one
  for each tap of the quadrant (at most ``cts_branch_fanout`` on one
  quadrant driver; a quadrant with more gets more drivers at the centre).
  Each branch driver feeds one wire to its tap (up to 1,100 um). The taps
  of the middle channel have branch points of their own in that channel at
  the outer gaps (833 and 808 um from the centre), so that no branch wire
  to a tap crosses a gap: on global routes the wires through the gaps came
  0.3 to 0.4 ns later than placement estimated (run r16).
- Taps: one for each band in each channel (C0 to C3; the few sinks of the
  strip C0 to the north channel C4): a tap serves the sinks of its band
  that lie nearest its channel, so the west column and the logic slot of
  row 3 fall to the channels beside them. A group under ``cts_tap_least``
  (16) sinks joins the nearest group in its own channel, and only where
  that channel has none the nearest group of its band, so that no tap's
  subtree spans a macro row. A group over ``cts_tap_most`` (300) sinks, or
  whose sinks spread wider than ``cts_tap_widest`` (400 um), is cut into
  sub-bands that hold equal counts of sinks, with a tap each. Taps
  of C0 and C1 hang from the south branch points, those of C2 from the
  middle ones, those of C3 and C4 from the north ones. Every path from the
  pin to a tap has the same three buffer stages.
- At each tap stand its clock gates and the root of its ungated branch
  (``U``), on the tap net and nothing else: ungated registers and SRAM
  clock pins under ``U``, gated registers under a copy of their gate at the
  tap. A gate gets a copy at every tap that holds at least
  ``cts_gate_clone_least`` (8) of its registers; the few elsewhere go to
  the nearest copy (a handful of far registers behind a copy lengthened
  its subtree by 0.3 ns in run r16). A copy keeps the same ``GATE`` and ``SCE`` nets, so the
  enable and scan logic is unchanged and scan still forces every copy open.
  Gates start as ``sdlclkp_4``; the balance may take one down to add
  delay. The leaf drivers of the SRAM clock pins, whose wires run in the
  gaps, are taken to ``clkbuf_16``.
- The tree builder runs only on the root nets below the taps (the nets of
  ``U`` and of the gates), so the trunk and branches are not rebuffered.
- Balance: the mean arrival of every root net's sinks is then measured at
  ss on a global route of the whole design made for the purpose, and every
  branch earlier than the latest by more than ``cts_branch_tolerance``
  gets delay cells at its root (``cts_pad_cells``, each tried in place and
  the longest that does not pass the latest kept, measured on the
  placement estimate), and what is left under one cell's delay is taken up
  by the sizes of the root (``U`` or the gate), the last pad and the
  builder's first buffers, none of which may take the slew at the pins
  that it drives over ``cts_size_slew``. Gated and ungated branches and the SRAM clock pins of all taps
  so arrive together; the skew of the whole clock is what the builder
  leaves within a tap plus what the balance leaves between taps. From then
  on every clock cell is kept from resizing (``set_dont_touch``) and the
  planned ones stay where the plan put them (FIRM).

In the release 1.4 layout (run r25) there are 54 taps (16 in the strip, 9
above row 1, 15 in the middle channel, 12 above row 3 and 2 in the north
channel) of 18 to 302 sinks, 11 quadrant drivers, 54 branch drivers, 32
ungated roots, 23 copies of the lane gate and 25 of the output-filter gate
(the originals among them), and 169 root nets under ``core_clk`` with the
bank gates and the SRAM pin copies (``logs/cts.log`` lists each tap with
its sinks). The enable nets now reach
up to 27 gates across the die; repair buffers them. The enable is timed to
the gate's clock at its tap, about 1.9 ns before the registers at ss
(3 ns under the old tree), so the enable paths keep their slack.

Stage delays and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock wires on met3 and met4 are estimated at 0.158 fF/um (a trunk net of
the old tree: 0.191 pF on 1,242 um of bounding box), and their RC delay is
under 50 ps over the longest wire, so a stage is its driver's delay into
the wire and pins. Each planned buffer is a ``clkbuf_16`` (7.5 fF input);
its delay and slew at ss come from the Liberty tables at the load and
input slew of the stage:

=========================  =======  =========  ==========  =========  =======
Stage                      Wire um  Load pF    Delay ns    Slew ns    At ns
=========================  =======  =========  ==========  =========  =======
port (``buf_4``)           30       0.012      0.05        0.08       0.05
``T0`` to the centre       1,757    0.316      0.55        0.49       0.60
quadrant to branch point   1,413    0.257      0.66        0.40       1.26
quadrant to middle branch  833      0.170      0.58        0.30       1.18
branch to tap, C1 or C3    417      0.077      0.44        0.15       1.70
branch to tap, C0 or C2    1,014    0.167      0.53        0.28       1.80
=========================  =======  =========  ==========  =========  =======

A second stage at the middle of the trunk would halve its load but add a
driver's own 0.17 ns and slew, and cost about 0.25 ns in all, so the plan
drives the trunk in one stage (``cts_trunk_stages`` 1). The estimate of
0.49 ns of slew for it did not hold at the router's minimum spacing: on
the routed and extracted layout of run r16 the trunk reached 0.77 ns at ss
at the quadrant drivers' inputs, over the design's 0.75 ns, and with
``T1`` the latest branch came 0.35 ns later. The trunk net is therefore
routed at twice the minimum spacing (``cts_trunk_spacing``), which takes
off most of its coupling capacitance without a stage. In run r17 no pin
breaks the slew limit.

Below the tap the latest branch is a gated one: the gate (``sdlclkp_4``,
0.35 ns into one root buffer) and the builder's subtree. With clusters of
up to 24 registers within 100 um and about eight loads on each buffer above
them, a tap of 300 sinks takes three stages of 0.35 to 0.45 ns (root,
middle, leaf), about 1.0 to 1.3 ns. The expected mean insertion at ss is
therefore 1.8 + 0.35 + 1.3, about 3.5 ns for a middle branch and 3.8 ns
for the latest, under the 4.0 ns target, and every other branch is padded
up to the latest. At ff the tree takes about 0.4 of its ss delay, about
1.5 ns. The planned 1.8 ns do not move with the placement; only the
builder's part does, and the balance pads every branch to the latest, so a
change of placement that leaves the plan alone moves the mean by what it
moves the latest tap subtree, a tenth or two of its 1.3 ns.

Measured on the extracted final layout of run r17, over all 11,950 sinks
with the SRAM clock pins: mean insertion 3.998 ns at ss (3.839 to
4.163 ns), 0.324 ns of skew, 1.455 ns at ff with 0.134 ns of skew, and at
most 106 ps of clock slew at tt; 1,642 cells under ``core_clk``, 7 to 10
from pin to sink. The mean meets the 4.0 ns target by 2 ps. A placement
drawn with another seed and the same plan gave a mean of 3.982 ns, which
moved by 0.016 ns, but a skew of 0.536 ns: the skew, unlike the mean, is
not held by the plan, since it follows the builder's subtrees and the
balance of each placement (run r17).

Slew: the planned stages are meant to keep under 0.75 ns at ss on trunk
nets (see above for the trunk itself), and the builder holds register clock pins to
``cts_max_sink_slew`` (0.22 ns) at ss, about 1.67 times the slew at tt,
under sign-off's 150 ps at tt. The SRAM clock pins face the gaps, where
leaf wires run longest and global routes detour: their leaf drivers are
taken to ``clkbuf_16`` (one reached 149 ps at tt under a ``clkbuf_8``).

Sizes, gates and balance (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 the tree took 30.0 mW at the workload (run r20). The
builder had taken ``clkbuf_16`` for 1,252 of its cells whatever they
drove, and those alone took 27.0 mW; the builder's leaves took 16.0 mW and
its inner buffers 7.5 mW, while the planned trunk, quadrant and branch
drivers took 4.5 mW. 2,653 sinks hung from ungated roots, many of them
registers that change their value in under 1% of cycles. Release 1.4
changes the tree in five ways:

- Sizes by load. Under each ``core_clk`` root, the builder's cells of one
  level and the ungated root at the tap take one size, the smallest of
  ``clkbuf_2`` to ``clkbuf_16`` that keeps the slew at every pin they drive
  within ``cts_size_slew`` (0.18 ns at ss on the placement estimate, which
  routed wires raise by about 1.2 times, under sign-off's 150 ps at tt).
  One size a level keeps the balance that the builder made inside its
  subtree. A cell whose net spans over ``cts_size_long_wire`` (150 um)
  stays at ``clkbuf_16``. The deepest level is sized first.
- Strong latest branch. Every branch is padded up to the latest, so the
  latest sets the mean insertion. The latest branch gets its builder cells
  back at ``clkbuf_16``, and this repeats until the latest branch is one
  already at full size.
- New gates. The front end's sample registers (160) load only with
  ``smp_valid`` and its frame registers (170) only on an accepted frame;
  the bin stage's spectrum registers (160) only when one of them loads; and
  every SRAM bank, macro and capture registers together, gets a clock only
  in a cycle with an access and in the cycle after a read. Each is an
  ``rnc_clkgate`` with ``scan_en`` as test enable, and the tree copies it
  like the two gates of earlier releases.
- SRAM clock pins behind a gate. A macro's clock pins face the gaps,
  often on the far side of the macro from the bank's registers. Each pin
  gets a copy of its bank's gate at the row site nearest the pin, on the
  net of the pin's tap; from a copy at the tap the builder needed four
  stages to reach the pin (run r21c).
- Balance on global routes. After the pads, the design is routed globally
  once more, each branch's mean is taken on those routes, and every branch
  more than ``cts_branch_tolerance`` from the sink-weighted mean of all
  branches less ``cts_route_lead`` (0.02 ns) is trimmed by the sizes of
  its root, its last pad and its first buffers. In run r21c, balanced on
  the placement estimate alone, the branch means on the final global
  routes spread over 0.26 ns.
- Balance on extracted wires. The detailed routes still add up to 0.2 ns
  more to some branches than to others, most beside the middle gap and
  the clock pin, where the trunk and most wiring run (run r25h: branch
  means from 3.78 to 4.14 ns at ss, 0.368 ns of skew). After the first
  detailed route the layout is extracted, each branch's mean is taken at
  ss, and every branch more than ``cts_branch_tolerance`` from the
  sink-weighted mean is trimmed by the sizes of its root, each of its pads
  and its first buffers, chosen on the extracted wires with the slew at
  the sinks held to ``cts_max_sink_slew``. The resized cells are
  legalized with every other cell held, their nets are routed again, and
  the layout is extracted once more. Routing those nets again moved a few
  branches by up to 0.1 ns, so the later rounds trim only the branches
  with a sink outside ``clock_balance_window`` (0.26 ns) around the mean.

What holds the skew is then the plan's own structure: the builder's
subtrees, each sized one level at a time so that its internal balance
stays; the taps' loads, with the ungated root sized to its tap; the
delay cells and trims, chosen on global routes of the placement at hand;
and the trims on the extracted wires of its routed layout. None of these
is a number taken from one placement, so another placement seed is
balanced by the same steps (runs r22b, r22c and r27).

``apb_pclk``
~~~~~~~~~~~~

The 194 ``apb_pclk`` sinks lie in the middle channel over the west column
of macros, around (725, 1476). Its planned tree: ``A0`` beside the west
pin, ``A1`` halfway along the 1,800 um way down the west column and east
along the channel nearest the registers (155, 1793), and the tap buffer
``A2`` at the centroid of its registers, snapped to that channel; the
builder builds below it. Expected: 0.05 + 0.41 + 0.44 + 0.30 + about 0.9
below the tap, about 2.1 ns at ss. The shift-mode balance then adds delay
cells at its root until its mean arrival at ff meets that of ``core_clk``.
The chip balanced its APB bridge to the insertion of 1.3 (4.082 ns at ss,
1.503 ns at ff), and its balance allows 0.10 ns at ss and 0.05 ns at ff.
After the first detailed route the delay cells are sized on the extracted
wires so that the mean comes within half of those bands at both corners,
as early as that allows: shift mode times both trees as one clock, and
the later ``apb_pclk`` comes after ``core_clk``, the less hold is left at
the APB reset input.

Rules kept
~~~~~~~~~~

- Clock layers: every net of the plan above the builder's roots (pin to
  ``T0``, trunk, branches, tap nets) has only tree cells as loads, and is
  typed as a clock net, so ``flow/rules/clock_layers.tcl`` finds it as a
  trunk and holds it to met3-met4 in global and detailed routing. The
  rule's list of tree cells now names the ``clkdlybuf4s`` delay cells too,
  as the rule check (``scripts/check_rules.py``) always did.
- Padding: the planned cells are placed through the detailed placer after
  the padding is set, then fixed (FIRM), so later legalisation leaves them
  where the plan put them.
- Reserved met4 tracks: the plan adds no wire of its own; the trunks are
  routed by the router around the reserved tracks, as every other net.
- SRAM halos and the gaps: planned cells go to the nearest row site, in the
  channels, never into a gap or a halo; the wires cross the gaps on met3
  and met4.

Floorplan
---------

The core is 3,473 by 2,606 um, 4:3 with the long edge south, from the
synthesized cell area and 4.27 mm2 of macros at 55% utilization (cell and
macro area over core area). Taps, scan, the clock tree and repair bring the
routed layout to about 59%.

- A west column about 280 um wide was planned for APB, crossings,
  sequencer, reset and scan logic, and the lanes. The placer does not keep
  them there: in the 1.3 and 1.4 layouts the APB slave and the crossings
  sit in the channel above row 2 over the west macro column, and the
  sequencer spreads over the channels on both sides of row 2 and the
  side-pin strips of the first gap. The spare regions (see Spare cells)
  follow the placed units, not this column.
- East of it the macros stand in a 4 by 4 grid. The two middle gaps between
  columns are 150 um and the eastern one 100 um, since every wire that
  crosses a macro row passes through them, and a 60 um channel runs along
  the east edge. The gaps between two macros get no rows, apart from the
  side-pin strips (see Memories). From release 1.4 the whole gaps, strips
  included, are closed to the global placer and opened again for the
  drivers of the SRAM side pins, repair and legalizing: left open, the
  placer filled the strip between ``u_wgt3`` and ``u_wgt4`` with 310
  cells of the channels, 17 of them registers, whose wires overflowed the
  gap's corners and started detours and a repair that did not converge
  (r23). The sequencer's registers in the strips, above, were of that kind.
- The channels between macro rows take the rest of the height in shares of
  180, 200, 140 and 80 (south to north), the channel above row 2 the most,
  since the wires out of the gaps fan out along it.
- Rows 1 and 2 (south) hold ``u_wgt0`` to ``u_wgt5``, ``u_his0`` and
  ``u_his1``. Row 1 is R0 and row 2 MX, so both read ports face the channel
  between them, where the six MACs sit.
- Rows 3 and 4 hold ``u_pool0`` to ``u_pool4``, ``u_sec0`` and ``u_sec1``,
  with one slot left for logic.
- A south strip about 350 um tall holds the frame registers, front end and
  speaker stage under their pins.

The audio hub fixes the south edge. Its pins, west to east, are
``smp_valid``, references 0 to 5, microphones 0 to 3, ``core_clk``,
``spk_valid`` and loudspeakers 0 to 3, each bus LSB first (259 pins). APB,
reset and scan pins sit on the west edge.

Spare cells
-----------

The layout carries groups of spare cells, so that a fix can be made in metal
alone. Every row has a group within 200 um, and the regions where 1.3's fix
ran short have denser groups with more flops. A spare has its inputs tied low
and its outputs open. A fix takes the spares of the nearest groups, moves
their inputs from the tie nets to the signals and connects their outputs.

Release 1.3 used 41 of the 1,562 spares for the hold after a mute, and
showed three weak points of the 1.3 plan:

- Only one group lay within 200 um of the sequencer's mute registers, the
  next three 250 to 330 um away, and the groups by the sequencer were left
  with no flop or buffer afterwards.
- The hop end was one buffer short. A 194 fF net reached 0.91 ns of slew
  through a ``buf_4`` against the 0.75 ns limit, and every group in reach
  held a single ``buf_4``.
- Coverage was measured on every fourth row only.

Mix
~~~

Groups come in two kinds. Groups outside the regions below take the base
mix, groups inside them the dense mix:

==============  ======  =======  =======  ===========
Cell            Base    Dense    Inputs   Area (um2)
==============  ======  =======  =======  ===========
``sdfrtp_1``    2       3        5        31.3
``a32o_1``              1        5        10.0
``and2b_1``             1        2        7.5
``mux2_1``      2       2        3        11.3
``mux4_1``              1        6        26.3
``buf_4``       1       1        1        7.5
``buf_8``       1       1        1        15.0
``conb_1``      3       5                 3.8
Group           6 + 3   10 + 5   18, 36   119, 202
==============  ======  =======  =======  ===========

Every group has two buffers, and one of them is a ``buf_8``, which drives
about twice the load of a ``buf_4`` at the same slew, so a chain like the
hop end's finds twice the buffers in the same reach. We have not timed the
194 fF net of 1.3 through a ``buf_8``.

Every group keeps flops. A dense group holds the three flops of one
loudspeaker's hold in 1.3 (``mute_seen``, ``mute_seen_last``,
``mute_hold``) and the gates that went with them. The base mix drops the
``a21o``, ``a32o``, ``and2b``, ``or2`` and ``mux4`` of 1.3 to pay for the
buffers and the denser regions. With the ``HI`` and ``LO`` outputs of the
tie cells a ``mux2`` serves as an AND gate, an OR gate or an inverter, and
``and2b`` with ``B`` on ``HI`` is an inverter. A spare flop with ``RESET_B``
on ``HI`` serves as a flop without reset.

Every input of a group is tied to the ``LO`` output of a ``conb_1``, at most
8 inputs to a tie cell. The bound keeps each tie net inside its group and
short. The tie cells keep one free site on each side against npc.2, as
every ``conb_1`` does.

Spare flops stay off the scan chains and off the clock tree. Their ``CLK``,
``D``, ``SCD``, ``SCE`` and ``RESET_B`` pins are tied low, so the flop is
held in reset with ``Q`` low, the tree builder does not reach it from a
clock port, and the stitch skips every cell named ``spare_*``. A fix that
uses one connects ``CLK`` to a nearby leaf net of the tree and ``RESET_B``
to the reset net or to ``HI``, and can take it into the chain of a
neighbouring flop.

Regions
~~~~~~~

The stage runs before global placement, so the regions are boxes between
edges of the floorplan: the core edges and the edges of the SRAM rows and
columns, read from the placed SRAMs. We chose them from where the placer
put each unit in the 1.3 layout and in the 1.4 placement:

- The APB (``u_apb``) and the crossings (``u_cdc``) are placed in the
  channel above SRAM row 2, over the west SRAM column. The west column of
  the floorplan holds none of their registers.
- The sequencer (``u_seq``) spreads over the channels on both sides of SRAM
  row 2 and the side-pin strips in the first gap. In the 1.4 placement its
  mute registers sit in the channel below row 2, east of the first gap.
- The front end (``u_frontend``) is placed in the south strip under its
  pins, west of the third SRAM column, with a few registers in the channel
  above row 1.

====================  ==========================================  ========
Region                Box (south, north, west, east)              Reach
====================  ==========================================  ========
Sequencer             row 1 top, row 3 bottom, column 1 east,     120 um
                      column 2 east
APB and crossings     row 2 top, row 3 bottom, core west,         150 um
                      column 1 east
Front end             core south, row 1 bottom, core west,        160 um
                      column 2 east
Rest of the core                                                  200 um
====================  ==========================================  ========

Where regions overlap, the smaller reach applies. A group takes the dense
mix when the centre of its first row lies in a region.

Placement
~~~~~~~~~

Wires run along x and y, so the reach is a Manhattan distance from a point
of a row to the nearest piece of a group. The rows are cut at the region
edges into segments, each with one reach. The groups are chosen in four
steps:

- Each region, then the core, is cut into squares of its reach, and each
  square's centre goes to the nearest point of a row piece at least 100 um
  long (inside the region for a region). A site within half a reach of an
  earlier one is dropped.
- Every row is sampled every 20 um. A site is added at the sample that most
  exceeds its reach until every sample is within reach.
- A site whose samples all lie within reach of another site is dropped, the
  site covering the fewest samples first.
- The reach between samples is then measured exactly. Along a row the
  distance is the least of one trough per site, so its greatest value lies
  at a segment end, a trough end or where the sides of two troughs meet.
  Every such point is measured, and a site is added at the worst point
  until every segment is within its reach.

Each group is laid out in four rows from its site, ties first, on the free
sites nearest its place.

==============================  ============  ============
Quantity                        1.3 plan      1.4 plan
==============================  ============  ============
Groups                          142           180
Spare cells                     1,562         1,332
Share of logic cells            2.29%         1.96%
Tie cells                       710           666
Spare cell area                 25,762 um2    24,098 um2
Spares and ties, share of core  0.31%         0.29%
Worst reach                     196.8 um      196.1 um
Rows measured                   every fourth  every row
==============================  ============  ============

Both plans were run on the 1.4 netlist. The share is of the 68,073 logic
cells that the stage counts (taps and spares left out). The 1.4 groups split by region as follows:

====================  ========  ====================
Region                Groups    Worst reach on rows
====================  ========  ====================
Sequencer             24        114.2 um of 120
APB and crossings     9         140.9 um of 150
Front end             30        148.6 um of 160
Rest of the core      117       196.1 um of 200
====================  ========  ====================

============================  ======
Master                        1.4
============================  ======
``sdfrtp_1``                  423
``mux2_1``                    360
``buf_4``                     180
``buf_8``                     180
``a32o_1``                    63
``and2b_1``                   63
``mux4_1``                    63
``conb_1`` (ties)             666
============================  ======

The 1.4 layout was judged at placement (``placed.def`` of the build). Four
groups with 12 flops and 8 buffers lie within 200 um of the centre of the
sequencer's mute registers, against one group in 1.3, and ten groups within
400 um. The farthest register of each unit from the centre of a group is
151.3 um for the APB, 146.3 um for the crossings, 177.9 um for the sequencer
and 135.5 um for the front end. Only registers keep their unit's name after
flat synthesis, so gates are not counted by unit.

==============================  ==============  ==============
Utilization                     1.3             1.4
==============================  ==============  ==============
Placed, with spares             58.91%          58.63%
Placed, without spares          58.65%          58.34%
Final layout                    59.19%          not routed
==============================  ==============  ==============

Utilization here is cell and macro area over core area. The legalizer's own
figure for the placed 1.4 layout is 59.2%. Placement closes setup at ss with +0.296 ns and no
negative slack, and the legalizer reports no failure. The 1.4 layout has
not been taken through the clock tree and routing with this plan.

Stage and protection
~~~~~~~~~~~~~~~~~~~~

The stage ``flow/spares.tcl`` runs after the scan swap and before global
placement. Nothing else is placed at that point, so the stage puts each
spare on the free sites nearest its place in the group itself, clear of
the taps, and sets it FIRM. The global placer then packs the design around
the groups, and no later legalizing moves them.

Repair would otherwise replace the tie cells. ``repair_tie_fanout`` gives
every load of a tie net a tie cell of its own and removes the old one, and
``repair_design`` buffers or resizes what it can reach. Every spare, every
spare tie and every ``spare_tie_*`` net is therefore dont-touch, as are the
eight revision ties of the ID register (``u_apb.g_revision[*].u_tie``) and
their nets, so that a metal-only change can still set the revision. We
checked on this design that ``repair_tie_fanout`` keeps a tie whose cell or
net is dont-touch. With both cleared it replaced the eight revision ties,
as in the layout without protection. ``flow/place.tcl`` stops if a spare or
a revision tie is lost after the tie repair.

========================  =============================================
Names                     Pattern
========================  =============================================
Spare cell                ``spare_g<group>_<index>`` (``spare_g017_08``)
Spare tie cell            ``spare_g<group>_tie<index>``
Spare tie net             ``spare_tie_g<group>_<index>``
========================  =============================================

Checks and hand-off
~~~~~~~~~~~~~~~~~~~

The stage writes the expected table to ``reports/spares.txt``: instance,
master, location in um, orientation and group of every spare and spare tie.
``make check_spares`` reads the final DEF (or the DEF named by
``SPARES_DEF``) against it and fails on a spare that is missing, moved,
turned, resized or not FIXED, on an output on a net (the tie's ``LO`` on its
spare tie net aside), on an input on any other net or none, and on a table
it cannot read. It also reports utilization with and without the spares.
``make check_spares_bad`` removes one spare, moves one by 10 sites and
connects one output to a signal net, and must fail on exactly those three.

``scripts/spare_table.py`` writes the same table from the final layout as
the hand-off view ``views/kyle_rnc_spares.txt``. After a fix, the spares it
used are taken out of the expected table.
