Runs
====

One row for each run that decided something, failed ones too. Times are
at the slow corner ss_100C_1v60 with 5% OCV and 0.283 ns setup uncertainty
unless a row says otherwise. Placement rows use ideal clocks. Overflow is
the count of global-route edges short of tracks. Area is the standard-cell
area without taps and fill. The records hold the paths, the diagnosis and
the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01 trial synthesis, 4 lanes
     - synthesis
     - +0.20 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 697,942
     - ``r01_trial_synthesis.rst``
   * - r02 columns 60 um apart
     - placement, trial global route
     - +0.477
     - 0
     - not run
     - 7,206
     - not run
     - not recorded
     - ``r02_column_channels.rst``
   * - r03 columns 100 um apart
     - placement, trial global route
     - +0.083
     - 0
     - not run
     - 0
     - not run
     - not recorded
     - ``r02_column_channels.rst``
   * - r04 reset net as one chain
     - placement
     - -0.594
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - ``r04_reset_fanout.rst``
   * - r05 reset fanout limit 16
     - placement, trial global route
     - +0.377
     - 0
     - not run
     - 526
     - not run
     - about 700,000
     - ``r04_reset_fanout.rst``
   * - r06 first routed layout
     - GDS; sign-off of layout, timing and decks
     - +0.206
     - 0
     - +0.077 (ff)
     - 0
     - 0 router, 5 kit deck
     - 958,280
     - ``r06_first_route.rst``
   * - r07 wider middle gaps, SRAM antennas
     - GDS; sign-off but for the function group
     - +0.311
     - 0
     - +0.058 (ff)
     - 0 (after the tree)
     - 0 router, deck clean
     - not recorded
     - ``r07_gaps_and_antennas.rst``
   * - r08 crossings listed, status bits registered
     - GDS; ``crossings``, ``slack``, ``electrical``
     - +0.232
     - 0
     - +0.060 (ff)
     - 0
     - 0 router
     - not recorded
     - ``r08_crossings.rst``
   * - r09 extraction in OpenROAD, repair rounds
     - GDS; ``parasitics``, ``slack``, ``electrical``
     - +0.233
     - 0
     - +0.060 (ff)
     - 0
     - 0 router
     - not recorded
     - ``r09_extraction.rst``
   * - r10 whole sign-off run
     - GDS; every check, SIGNOFF PASS
     - +0.233
     - 0
     - +0.060 (ff)
     - 0
     - 0 router, 0 deck
     - 992,384
     - ``r10_whole_signoff.rst``
   * - r11a SRAM inputs held to 0.15 ns, limit only
     - GDS; ``slack``, ``electrical``, ``clocks``
     - +0.389
     - 0
     - +0.071 (ff)
     - 0
     - 0 router
     - not recorded
     - ``r11_sram_pin_slew.rst``
   * - r11b driver of its own at the channel corner for each short-edge pin
     - GDS; closure report
     - +0.331
     - 0
     - +0.098 (ff)
     - 0
     - 0 router
     - not recorded
     - ``r11_sram_pin_slew.rst``
   * - r11c 20 um strips beside the far short-edge pins
     - GDS; ``slack``, ``electrical``, ``clocks``, ``routing``, ``antenna``, ``placement``, ``macros``
     - +0.207
     - 0
     - +0.065 (ff)
     - 0
     - 0 router
     - not recorded
     - ``r11_sram_pin_slew.rst``
   * - r12a clock gates at their registers' centroid, 100 um clusters
     - GDS; closure and clock reports
     - +0.387
     - 0
     - +0.071 (ff)
     - 0
     - 0 router
     - not recorded
     - ``r12_clock_tree.rst``
   * - r12b, r12c 100 um clusters alone, two pairs
     - GDS; closure and clock reports
     - +0.230, +0.154
     - 0
     - +0.066, +0.044 (ff)
     - 0
     - 0 router
     - not recorded
     - ``r12_clock_tree.rst``
   * - r13a closure layout, ``make signoff --record`` at ``09c7823``
     - GDS; every check, SIGNOFF PASS; own checks but the timing models
     - +0.106
     - 0
     - +0.052 (ff)
     - 0
     - 0 router, 0 deck
     - 1,001,533
     - ``r13_release_1_0.rst``
   * - r13 release 1.0, ``make signoff --release`` at ``b185c04``
     - GDS; every check with the release bars; every own check; views
     - +0.106
     - 0
     - +0.052 (ff)
     - 0
     - 0 router, 0 deck
     - 1,001,533
     - ``r13_release_1_0.rst``
   * - r14 mute cases on the 1.0 RTL (bench only)
     - bench: both mute runs fail, the six 1.0 runs pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r14_mute_bench.rst``
   * - r15a release 1.1 by ECO, ``make signoff --record`` at ``8897a2f``
     - 1.0 rebuilt and compared; ECO to GDS; every check of 1.1 with
       ``frozen``; every own check; views
     - +0.106
     - 0
     - +0.052 (ff)
     - 0
     - 0 router, 0 deck
     - 1,002,775
     - ``r15_release_1_1.rst``
   * - r15 release 1.1, ``make signoff --release`` at ``a4c415b``
     - as r15a, with the release bars; every own check; views
     - +0.106
     - 0
     - +0.052 (ff)
     - 0
     - 0 router, 0 deck
     - 1,002,775
     - ``r15_release_1_1.rst``
   * - r16 planned clock tree (A8b), on the placement of 1.1
     - routed and extracted; core_clk 3.899 ns mean, 0.350 ns skew at ss;
       0.77 ns of slew on the trunk against 0.75 (fixed in r17)
     - +0.134
     - 0
     - +0.080 (ff)
     - not recorded
     - not recorded
     - not recorded
     - ``r16_planned_clock_tree.rst``
   * - r17a release 1.2, ``make signoff --record`` at ``6c2497b``
     - GDS from an empty build; every sign-off check with ``frozen``
       against the 1.1 frame; every own check; views; core_clk 3.998 ns
       mean, 0.324 ns skew at ss
     - +0.416
     - 0
     - +0.085 (ff)
     - 0
     - 0 router, 0 deck
     - 1,028,008
     - ``r17_release_1_2.rst``
   * - r17c release 1.2, ``signoff run --release`` at ``1fd2ea1`` on a
       clean checkout's layout (equal to r17a's), own checks at ``7bfceb2``
     - every sign-off check with the release bars; every own check
     - +0.416
     - 0
     - +0.085 (ff)
     - 0
     - 0 router, 0 deck
     - 1,028,008
     - ``r17_release_1_2.rst``
   * - r17b placement seed 2 of r17a's flow (before the port-buffer fix)
     - routed and extracted; core_clk 3.982 ns mean, 0.536 ns skew at ss
     - not run
     - not run
     - not run
     - not recorded
     - 0 router
     - not recorded
     - ``r17_release_1_2.rst``
   * - r17d revision 0x03 by ECO on the r17a layout (trial)
     - ECO routed and extracted; 0 cells added, removed, moved or resized
     - +0.415 (flow)
     - 0
     - +0.084 (ff, flow)
     - not recorded
     - 0 router
     - not recorded
     - ``r17_release_1_2.rst``
   * - r18t ECO trials T1 to T7 of the 1.3 patch on the r17a layout
     - ECO routed and extracted; T1 to T5 broke the slew limit, T6 and T7
       held every limit
     - +0.415 (T7, flow)
     - 0
     - +0.084 (ff, flow)
     - not recorded
     - 0 router
     - 1,028,008
     - ``r18_release_1_3.rst``
   * - r18a release 1.3, ``signoff run --record`` on the layout of
       ``make route`` (``e9101b3`` with ``def161e``'s patch)
     - every sign-off check with ``frozen`` against the 1.2 final DEF;
       every own check; 0 cells changed, 455 nets rerouted
     - +0.416
     - 0
     - +0.085 (ff)
     - 0
     - 0 router, 0 deck
     - 1,028,008
     - ``r18_release_1_3.rst``
   * - r18b release 1.3, clean clone of ``17807e7`` to GDS (final DEF equal
       to r18a's), ``signoff run --release`` at ``5af1419``
     - every sign-off check with the release bars (32 passed); every own check
     - +0.416
     - 0
     - +0.085 (ff)
     - 0
     - 0 router
     - 1,028,008
     - ``r18_release_1_3.rst``
   * - r19 CI of release 1.3 on a machine to itself, clean clone of
       ``677e50a``: 25 steps passed in 41 min 22 s
     - layout sign-off subset (15 checks passed) and every CI step
     - +0.416
     - 0
     - +0.085 (ff)
     - 0
     - 0 router
     - 1,028,008
     - ``r19_ci_alone.rst``
   * - r20 release 1.3 rebuilt at ``5af1419`` (final DEF equal to
       ``eco/release_1_3.sha256``), clock power broken down from r18a's
       power run
     - GDS; ``make clock_power``, ``make worst_paths``
     - +0.416
     - 0
     - +0.085 (ff)
     - 0
     - 0 router
     - 1,028,008
     - ``r20_clock_power_1_3.rst``
   * - r21a 1.4 sources, the 1.2 flow unchanged
     - GDS
     - +0.408
     - 0
     - +0.096 (ff)
     - 0
     - 0 router
     - not taken
     - ``r21_clock_trials.rst``
   * - r21b builder cells sized one by one, front-end gates, new spares
     - GDS; clock skew 0.519 ns at ss, 158 ps slew at tt (rejected)
     - +0.112
     - 0
     - +0.092 (ff)
     - 0
     - 0 router
     - not taken
     - ``r21_clock_trials.rst``
   * - r21c sizes by level, bank gates, gate copies beside SRAM pins
     - GDS; clock 23.33 mW, mean 4.006 ns, skew 0.363 ns, 163 ps at tt
     - +0.452
     - 0
     - +0.089 (ff)
     - 0
     - 0 router
     - not taken
     - ``r21_clock_trials.rst``
   * - r21d trims on global routes, two attempts
     - clock tree stage failed (a merged root net; 27 overlaps of fixed
       cells)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not taken
     - ``r21_clock_trials.rst``
   * - r21e placement seeds 2 and 3 with the trims
     - global route; seed 3 mean arrival 5.25 ns at ss (one bank's
       stragglers on one copy)
     - +0.416 (seed 2, global routes)
     - not taken
     - not taken
     - not taken
     - not run
     - not taken
     - ``r21_clock_trials.rst``
   * - r22a record run of 1.4 at ``dfedce6``, clean clone, 8 threads
     - detailed route; routed repair diverged, stopped before sign-off
     - -1.608
     - not taken
     - +0.094 (ff)
     - not taken
     - 0 router
     - not taken
     - ``r22_release_1_4_attempt.rst``
   * - r22b, r22c placement seeds 2 and 3 at ``dfedce6``, 3 threads
     - GDS; skew 0.324 and 0.336 ns, mean 3.840 and 4.001 ns at ss
     - +0.445, +0.603
     - 0
     - +0.101, +0.103 (ff)
     - 0
     - 0 router
     - not taken
     - ``r22_release_1_4_attempt.rst``
   * - r23 release placement at ``95c0f1f``, routed rounds at 20 ps
     - GDS; 4 slew violations left; CI's layout checks
     - -1.511
     - not taken
     - +0.094 (ff)
     - not taken
     - 0 router
     - not taken
     - ``r22_release_1_4_attempt.rst``
   * - r24a release placement at ``e748e44``, gaps closed to the global placer, 8 threads
     - GDS; sign-off's antenna, electrical, slack, power, clocks and constrained checks
     - +0.500
     - 0
     - +0.108 (ff)
     - 0 (31 after the first repair on global routes)
     - 0 router
     - 1,018,657
     - ``r24_release_1_4_record.rst``
   * - r24b record run of 1.4 at ``d8d7a6c``, clean clone, 8 threads
     - whole sign-off: ``SIGNOFF PASS kyle_rnc``, 31 checks; final DEF equal to r24a's
     - +0.500
     - 0
     - +0.084 (shift, ff)
     - 0
     - 0 router, 0 deck
     - 1,018,657
     - ``r24_release_1_4_record.rst``
   * - r24c, r24d placement seeds 2 and 3 at ``8edc1c7``, 3 threads
     - seed 2: detailed route failed (2 violations); seed 3: GDS, skew 0.351 ns, mean 3.940 ns at ss
     - seed 3: +0.393
     - not taken
     - seed 3: +0.082 (ff)
     - seed 2: 45 at the first global route
     - seed 2: 2 router
     - not taken
     - ``r24_release_1_4_record.rst``
   * - r24e to r24g trial: crossings closed too, seeds 1 to 3, 3 threads
     - GDS; skew 0.321, 0.326, 0.299 ns; mean 4.057, 4.079, 3.959 ns at ss
     - +0.446, +0.390, +0.546
     - not taken
     - +0.102, +0.101, +0.096 (ff)
     - 0
     - 0 router
     - not taken
     - ``r24_release_1_4_record.rst``
   * - r24h CI alone at ``089e8d5``, clean clone, 8 threads
     - ``make ci``: 24 passed, 0 failed in 43 min 24 s
     - +0.500 (sign-off subset)
     - 0
     - +0.084 (shift, ff)
     - 0
     - 0 router
     - not taken
     - ``r24_release_1_4_record.rst``
   * - r25a record run at ``97c8cb7`` (history window change), clean clone, 8 threads
     - GDS; tree 4.332 / 0.387 ns; stopped before sign-off
     - +0.529
     - 0
     - +0.098 (ff)
     - 0
     - 0 router
     - not taken
     - ``r25_release_1_4_rebuild.rst``
   * - r25b release placement, small groups in their channel, wide groups cut, 8 threads
     - GDS; tree 4.026 / 0.353 ns, slew 174 ps; 4 clock pins over the routed slew limit
     - +0.722
     - 0
     - +0.106 (ff)
     - 0
     - 0 router
     - not taken
     - ``r25_release_1_4_rebuild.rst``
   * - r25c, r25d seeds 2 and 3 with the r25b tree, 3 threads
     - seed 2: GDS, repair diverged; seed 3: GDS, tree 4.035 / 0.321 ns
     - -2.242, +0.679
     - not taken
     - +0.079, +0.090 (ff)
     - 0
     - 0 router
     - not taken
     - ``r25_release_1_4_rebuild.rst``
   * - r25e r25b with the slew bound on the trims, 8 threads
     - GDS; tree 4.004 / 0.375 ns, slew 120 ps
     - +0.610
     - 0
     - +0.109 (ff)
     - 0
     - 0 router
     - not taken
     - ``r25_release_1_4_rebuild.rst``
   * - r25f, r25g cuts at equal counts, long wires out of the trims, seeds 1 and 3, 8 and 6 threads
     - GDS; tree 4.000 / 0.347 ns, slew 169 ps; 3.960 / 0.405 ns, 152 ps
     - +0.051, +0.726
     - 0
     - +0.102, +0.093 (ff)
     - 0
     - 0 router
     - not taken
     - ``r25_release_1_4_rebuild.rst``
   * - r25h, r25i all three tree changes (``1df1c29``), seeds 1 and 3, 8 and 6 threads
     - GDS; tree 3.949 / 0.368 ns, 119 ps; 3.961 / 0.391 ns, 114 ps
     - +0.491, +0.434
     - 0
     - +0.101, +0.099 (ff)
     - 0
     - 0 router
     - not taken
     - ``r25_release_1_4_rebuild.rst``
   * - r25j r25h with the trims' slew bound at 0.22 ns, 8 threads
     - GDS; tree 3.955 / 0.415 ns, slew 161 ps
     - +0.517
     - 0
     - +0.102 (ff)
     - 0
     - 0 router
     - not taken
     - ``r25_release_1_4_rebuild.rst``
   * - r25k seed 2 with the r25h tree, 4 threads
     - global routes: repair diverged (-1.429 ns after three rounds)
     - -1.429 (global routes)
     - not taken
     - +0.105 (ff)
     - not taken
     - not taken
     - not taken
     - ``r25_release_1_4_rebuild.rst``
   * - r25l record run of 1.4 at ``1df1c29``, clean clone, 8 threads
     - whole sign-off: ``SIGNOFF FAIL``, 30 passed, failed: lock (two unit benches); final DEF equal to r25h's
     - +0.491
     - 0
     - +0.096 (shift, ff)
     - 0
     - 0 router, 0 deck
     - 1,023,274
     - ``r25_release_1_4_rebuild.rst``
   * - r25n CI alone at ``9cb6758``, clean clone, 8 threads, empty HOME
     - ``.ci/run``: 24 passed, 0 failed in 21 min 15 s (flow to GDS 11.5 min, layout sign-off subset 9.0 min)
     - +0.491 (sign-off subset)
     - 0
     - +0.096 (shift, ff)
     - 0
     - 0 router
     - not taken
     - ``r25_release_1_4_rebuild.rst``
   * - r25m release run of 1.4 at ``68fc4da``, clean clone, 8 threads
     - whole sign-off under ``--release``: ``SIGNOFF PASS kyle_rnc``, 32 checks; own checks passed; final DEF equal to r25h's
     - +0.491
     - 0
     - +0.096 (shift, ff)
     - 0
     - 0 router, 0 deck
     - 1,023,274
     - ``r25_release_1_4_rebuild.rst``
   * - r26a-c mended unit benches at ``9c64315``: top and engine unit runs, the top bench on two broken copies, ``signoff run --only lock``
     - unit simulation; ``lock`` 3 of 3 passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r26_unit_benches.rst``
   * - r26d CI alone at ``9c64315``, clean clone, 8 threads, empty HOME
     - ``.ci/run``: 24 passed, 0 failed in 22 min 29 s (flow to GDS 11.6 min, layout sign-off subset 10.1 min); final DEF equal to r25h's
     - +0.491 (sign-off subset)
     - 0
     - +0.096 (shift, ff)
     - 0
     - 0 router
     - not taken
     - ``r26_unit_benches.rst``
   * - r27a trims on extracted wires, in memory on the r25 release layout, three versions
     - extracted r25 layout: skew predicted 0.363, 0.304 and 0.246 ns at ss
     - not run
     - not run
     - not run
     - not run
     - not run
     - not taken
     - ``r27_clock_balance.rst``
   * - r27b balance on extracted wires, every branch trimmed each round, release placement, 8 threads
     - first try 420 violations after the re-route; then GDS, skew 0.309 ns at ss, ``apb_pclk`` 4.116 / 1.499 ns
     - +0.431 (flow)
     - 0
     - +0.035 (shift, ff)
     - 0
     - 0 router
     - not taken
     - ``r27_clock_balance.rst``
   * - r27c later rounds only outside a 0.26 ns window, release placement and seed 3, 8 and 6 threads
     - GDS; skew 0.249 and 0.220 ns at ss
     - +0.425 and +0.468 (flow)
     - 0
     - +0.039 and +0.085 (shift, ff)
     - 0
     - 0 router
     - not taken
     - ``r27_clock_balance.rst``
   * - r27d ``make route`` of the final flow, release placement and seed 3, 8 and 6 threads
     - GDS; skew 0.249 and 0.220 ns, means 3.964 and 3.968 ns at ss; ``make check_clock`` passes on both and fails on r25's layout
     - +0.472 and +0.468 (flow)
     - 0
     - +0.039 and +0.085 (shift, ff)
     - 0
     - 0 router
     - not taken
     - ``r27_clock_balance.rst``
   * - r27e record run of 1.4 at ``483425e``, clean clone, 8 threads
     - whole sign-off: ``SIGNOFF PASS kyle_rnc``, 31 checks; own checks passed; final DEF equal to r27d's
     - +0.471
     - 0
     - +0.039 (shift, ff)
     - 0
     - 0 router, 0 deck
     - 1,023,000
     - ``r27_clock_balance.rst``
   * - r27f release run of 1.4 at ``f0e53fd``, clean clone, 8 threads
     - whole sign-off under ``--release``: ``SIGNOFF PASS kyle_rnc``, 32 checks; own checks passed; final DEF equal to r27e's
     - +0.471
     - 0
     - +0.039 (shift, ff)
     - 0
     - 0 router, 0 deck
     - 1,023,000
     - ``r27_clock_balance.rst``
   * - r27g CI alone at ``dbca5fc``, clean clone, 8 threads, empty HOME
     - ``.ci/run``: 26 passed, 0 failed in 34 min 9 s (flow to GDS 20.7 min, layout sign-off subset 13.5 min); final DEF equal to r27e's
     - +0.471 (sign-off subset)
     - 0
     - +0.039 (shift, ff)
     - 0
     - 0 router
     - not taken
     - ``r27_clock_balance.rst``
