r14: the mute cases on the 1.0 RTL
==================================

The change request for release 1.1 adds ``CTRL.SPK_MUTE``. Before the RTL
changed, the model and the bench took in the mute from the written
specification (``eco/spk_mute/bench.patch``), and the new runs were made on
the unchanged 1.0 RTL. They must fail there, and that failure is the reason
for the RTL change.

Run
---

The patched bench with ``rtl/`` of release 1.0 and the design description
with the two new runs, ``signoff run signoff/kyle_rnc.toml --only bench``::

    FAIL  bench        10 of 12 items passed, 39 s
          fail run/test=mute: BENCH FAIL ctrl_bits: register 0x004 read 0x00000003, expected 0x000000f3 under mask 0xffffffff (t=5434.7 ns, core cycle 576) ...
          fail run/test=mute_commit: BENCH FAIL hold_mid_hop: hop ending at frame 319: loudspeaker 0 was committed, expected held (SPK_MUTE 0001 at the sweep start) ...

The six runs of release 1.0 passed unchanged. Lines from the two new runs::

    BENCH FAIL ctrl_bits: register 0x004 read 0x00000000, expected 0x00000010 under mask 0xffffffff
    BENCH FAIL muted_drives: frame 264: loudspeaker 2 is muted (SPK_MUTE 1100) but drives 00bc01
    BENCH FAIL case_drives: frame 330: loudspeaker 0 drives 00bede, expected 007a94 (SPK_MUTE 0010)
    BENCH FAIL case_weights: 3072 of 3072 weight words differ
    BENCH FAIL mask_after_1us: frame 522, 1008.353 ns after the CTRL write completed, used SPK_MUTE 0000, expected 1111
    BENCH FAIL mask_one_value: frame 532, 6.507 ns after the CTRL write completed: drives 00fbf4fe4e95fe4f1dfcd5b4 match neither SPK_MUTE 0011 (...) nor 1100 (...)
    BENCH FAIL hold_mid_hop: hop ending at frame 319: loudspeaker 0 was committed, expected held (SPK_MUTE 0001 at the sweep start)
    BENCH FAIL hold_in_sweep: hop ending at frame 575: loudspeaker 1 was committed, expected held (SPK_MUTE 1010 at the sweep start)
    BENCH FAIL: 98 failed checks in test mute
    BENCH FAIL: 21 failed checks in test mute_commit

What did not fail on 1.0
------------------------

The reset cases (``apb_reset_mute``, ``core_reset_mute``) pass on 1.0 as well.
After either reset the filter and adaptation come back only with a ``CTRL``
write, which sends the mute bits again, so the core's cleared copies cannot
be told apart from kept ones at the ports. The registers run no longer
compares ``CTRL`` bits 7:4, which are read-write in 1.1; the mute run checks
them.

With the RTL patch (``eco/spk_mute/rtl.patch``) all eight runs passed in
Verilator (``signoff run signoff/kyle_rnc_1_1.toml --only
lock,design,bench``: 12 of 12 items in 38 s), and the two new runs also in
the team's simulator.
