r19: CI of release 1.3 on a machine to itself
=============================================

Run
---

A clean clone of ``677e50a`` with an empty build folder and an empty
``HOME`` ran ``.ci/run`` (``make ci`` with the mutants) on the 15-core,
47 GB machine with nothing else running. It passed all 25 steps in
2,482 s (41 min 22 s) from the start of ``.ci/run``, 2,477 s of them in
``scripts/ci.sh``. The final DEF of 1.2 matched ``eco/release_1_2.sha256``
and the final DEF of 1.3 matched ``eco/release_1_3.sha256``.

The CI run before it, at ``5ae7461``, failed two steps: the APB unit and
the top's unit read ``ID`` as 0x524E4300 under Verilator, against 1.2's
expectation of 0x524E4301. Since ``677e50a`` the 1.3 patch expects
0x524E4302 in both units, and CI runs them in the simulator
(``doc/verification.rst``, Weaknesses).

Critical path
-------------

=========================================  ========  ===========
Step                                       Time      Ends at
=========================================  ========  ===========
1.2 to placement (7 threads)               92 s      92 s
1.2 clock tree to GDS, then the ECO        1,349 s   1,441 s
Layout sign-off subset (8 threads)         1,036 s   2,477 s
=========================================  ========  ===========

From the build's log times, the 1.2 rebuild reached its GDS about 19 min
after the start and the ECO stage with its extraction and GDS took about
4.7 min more. The function chain (model, units, four-state check and the
function sign-off subset with mutants, 4 cores) ended at 1,484 s, and the
own checks of the routed layout at 1,802 s, both inside the path above.

Result
------

The 30-minute aim is missed by 11 min 22 s; ``tb/pending`` lists
``ci_time_alone`` with this figure. The path is the 1.2 rebuild, which
must run at its release thread count of 7 to match its SHA-256, followed
by the ECO and the layout sign-off subset, which needs the routed layout.
The subset already runs its checks side by side (``slack`` ended 539 s
into it, ``routing`` last at 1,030 s), so splitting it into two runs was
not tried; with the rebuild and the ECO at about 24 min, the aim would
leave the subset 6 min, under what ``slack`` alone took.
