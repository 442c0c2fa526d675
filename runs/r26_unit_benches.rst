r26: the mended unit benches of the top and the engine
======================================================

What changed
------------

The lock now holds ``tb/unit/rt_top_tb.sv`` and ``tb/unit/engine_harness.sv``
in a form that agrees with the history window of release 1.4: the top's
unit bench reads history in phase 1's first load step and requires the read
to complete after that step and still in phase 1, without an error and
with the bank's word, and it counts window accesses to a history bank's
port 0 that meet the engine's or the frame write's select (none allowed,
at least one access in phase 1). The engine harness names the
``history_loading`` output with no net. ``9c64315`` copies both files and
takes out of ``scripts/ci.sh`` the step that passed the top's unit run on
its single listed failure and the Verilator option that hid the missing
pin. No RTL, constraint or layout file changed, so the release layout of
r25 (``eco/release_1_4.sha256``) and its release run r25m stand.

Runs
----

=====  ==================================================  =======  =====================================
Run    What                                                Threads  Result
=====  ==================================================  =======  =====================================
r26a   ``make unit-rt_top``, ``make unit-rt_history``,     1        29 passed, 0 failed; 3 passed,
       ``tb/unit/engine_run.sh`` on the tree of                     0 failed; 76 passed, 0 failed
       ``9c64315``
r26b   ``make unit-rt_top`` on two copies of the RTL       1        26 passed, 3 failed; 27 passed,
       with the history rule broken                                 2 failed
r26c   ``signoff run signoff/kyle_rnc.toml --only lock``   1        ``lock``: 3 of 3 items passed
       (sign-off 1.6d) on the tree of ``9c64315``
r26d   ``.ci/run`` on a clean clone of ``9c64315``,        8        24 passed, 0 failed, 22 min 29 s
       empty ``HOME``, nothing else running
=====  ==================================================  =======  =====================================

r26b, the bad inputs of the locked top bench:

- ``history_free`` without the load-step hold (the window may meet the
  engine's loads): the load-step read, its word and the port-0 meeting
  count fail.
- History held for all of phase 1, the rule before ``97c8cb7``: the
  load-step read fails, and the meeting check fails since no window
  access to history falls in phase 1.

The engine harness on the RTL before ``97c8cb7`` was not run: that RTL has
no ``history_loading`` port for it to name.

CI alone (r26d): ``.ci/run`` on a clean clone of ``9c64315`` with an empty
build folder, an empty ``HOME`` and nothing else running: 24 passed, 0
failed in 1,349 s (``scripts/ci.sh`` 1,346 s; flow to GDS 698 s, function
sign-off with mutants 728 s beside it, layout sign-off subset 604 s after
it). The unit steps ran as written: ``unit_engine`` 76 passed,
``unit_realtime`` 29 passed in the top's unit run and 3 in
``make unit-rt_history``. The flow built the release's final DEF
(``5458acb7...``, equal to ``eco/release_1_4.sha256``); the layout subset
read setup +0.491 ns and hold +0.096 ns. The run took 74 s longer than
r25n, with the same steps.

Not run: a whole sign-off or a layout build for this change, since no
file that the layout or its sign-off reads besides the two benches changed
(the function subset and the lock ran inside r26d).
