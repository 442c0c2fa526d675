r22: first record run of release 1.4 and the placement seeds
==============================================================

r22a was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
``dfedce6`` with an empty build folder, at the pinned 8 threads. r22b and
r22c built the same commit with ``PLACE_SEED`` 2 and 3 at 3 threads each
(``make PLACE_SEED=N route``), for the stability of the tree.

The seeds
---------

Both seeds routed without a router violation and closed timing, and the
tree kept its skew on both (``make clock_report``, all sinks with the SRAM
clock pins, extracted):

=============================  ===============  ===============  ===================
Figure                         Seed 2 (r22b)    Seed 3 (r22c)    Target
=============================  ===============  ===============  ===================
setup at ss / hold at ff       +0.445 / +0.101  +0.603 / +0.103  >= +0.416 / >= 0
``core_clk`` ss mean / skew    3.840 / 0.324    4.001 / 0.336    <= 4.0 / <= 0.35
``core_clk`` ff mean / skew    1.398 / 0.108    1.458 / 0.135    mean 1.405 to 1.505
clock slew at tt (worst)       137 ps           135 ps           <= 150 ps
``apb_pclk`` ss / ff mean      3.997 / 1.467    4.147 / 1.519    1.3: 4.082 / 1.503
tree cells under ``core_clk``  1,881            1,864
=============================  ===============  ===============  ===================

The skew now holds within 0.35 ns on both seeds, where the 1.2 plan gave
0.536 ns on another seed (r17b). The mean does not: it moved by 0.16 ns
between the seeds, with seed 3 1 ps over the 4.0 ns bound and seed 2
under the 3.90 ns band that the chip balances to (and 7 ps under the ff
band). The balance on global routes aims at the weighted mean of the
branches of each placement, so the mean follows what the builder's
subtrees and the global routes of that placement give.

The release placement
---------------------

r22a's tree stage and global routes were close to the seeds (mean arrival
3.699 ns at ss at the tree stage; branch means on global routes trimmed to
3.678 to 3.926 ns). But repair on global routes ended its three rounds with
26 slew violations on data nets, and the routed rounds then diverged::

    extracted, round 1: slew and capacitance missed (18 violations), setup held (+0.684 ns at ss)
    extracted, round 2: slew and capacitance missed (16 violations), setup missed (-0.040 ns at ss)
    extracted, round 3: slew and capacitance missed (7 violations), setup missed (-0.257 ns at ss)
    extracted, round 4: slew and capacitance missed (9 violations), setup missed (-1.608 ns at ss)

Each round repaired setup to the 0.45 ns kept on global routes, and the
rerouted buffers and larger cells brought new long detours: by round 2
buffers inserted for slew (``load_slew102126``) saw 2.59 ns on their input.
The run was stopped before sign-off, since its layout failed timing. The
routed rounds now repair setup to 20 ps again, as in 1.3, and keep the
0.45 ns aim on global routes only; the next build of the release placement
is r23.

Not run: sign-off on r22a, and sign-off's power check on the seeds.

r23: the release placement with 20 ps in the routed rounds
-----------------------------------------------------------

``make route`` at ``95c0f1f`` (8 threads), the same tree and global routes
as r22a, with the routed rounds repairing setup to 20 ps. The rounds still
diverged::

    extracted, round 1: slew and capacitance missed (18 violations), setup held (+0.684 ns at ss)
    extracted, round 2: slew and capacitance missed (17 violations), setup missed (-0.119 ns at ss)
    extracted, round 3: slew and capacitance missed (7 violations), setup missed (-0.445 ns at ss)
    extracted, round 4: slew and capacitance missed (4 violations), setup missed (-1.511 ns at ss)
    shift on extracted wires: slew and capacitance missed (4 violations), setup held (+15.118 ns at ss), hold held (+0.034 ns at ff)

So the margin was not the cause. What starts it is the 26 slew violations
on data nets that global routing leaves after its three rounds on this
placement (0 on both seeds); each routed round buffers them and reroutes,
and the new routes detour further. Not yet found: which region or nets
drive it, and whether the gate copies beside the SRAM clock pins, which
put cells and enable wires into the side-pin strips of the gaps, take the
routes that these nets need. Release 1.4 stays unsigned until this is
mended; ``signoff run --only`` with the layout checks of CI ran on this
layout so that its failures are listed.
