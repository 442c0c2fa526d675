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
              in its prefetch, a core reset during a commit, then a clear
============  ==================================================================

The workload run measured ``hop_cycles`` 19,990 (to the rise of the
``HOP_DONE`` interrupt, an upper bound) and ``speaker_latency`` 542.

Mutants
-------

Sign-off's mutation check catches 27 of 30 mutants over all modules and 19 of
20 in control logic. Four survivors change no port behaviour:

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

Own checks
----------

- A four-state run of the top (``make xprop``) fails on any unknown control
  output after both resets, and fails as it must without a reset.
- Unit tests of the engine, the output filter, the APB side and the SRAM
  wrapper run in Verilator, with vectors from the model under
  ``tests/cases/units``.

Weaknesses
----------

- ``hop_cycles`` is taken at the interrupt, a few cycles after the last
  weight write, so it is an upper bound.
- The bench aims a frame at the commit prefetch from the timing of the first
  hop. If the RTL's commit timing moved by more than about three cycles, that
  frame would land mid-sweep and still pass, and the prefetch case would go
  unchecked without a failure. The phase-2 abandon likewise rests on the
  phase lengths.
- A weight read back through the window mid-run is compared only before the
  first hop and after the last, because the model gives no weights between.
- ``HOP_OVERRUN`` cannot be reached at legal frame spacing and is not tested.
- A write to ``IRQ_FLAGS`` in the same APB cycle as a new event cannot be
  aimed from the ports; the unit test of the APB side covers it.
