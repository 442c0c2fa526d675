r09: extraction as sign-off extracts
====================================

The two slew misses of r08 lie on ``net5022``, from ``rebuffer5022`` (an
``inv_2``) to ``load_slew67403`` (a ``buf_1``) about 440 um away. The repair
on routed wires had added the net, and the router then wired it.

Diagnosis
---------

Sign-off extracts the layout with OpenROAD from the final DEF, with the
maximum rules of the kit's OpenRCX deck at ss. The flow extracted with the
layout tool's own extractor, with the same rules file and layout. The two
disagree net by net:

==========================================  ==============================
Comparison (ss, maximum rules, r08 layout)  Figure
==========================================  ==============================
``net5022``, layout tool                    0.0847 pF
``net5022``, OpenROAD (and sign-off)        0.1037 pF
Nets over 5 fF compared                     41,984
OpenROAD over layout tool, median           0.92
OpenROAD over layout tool, 1st and 99th     0.77 and 1.13
percentile
==========================================  ==============================

OpenROAD run by the flow on the same DEF, LEFs and rules gave a SPEF whose
capacitances equal sign-off's on every net at ss and ff. No uniform margin
covers a per-net spread of this size, so the flow now extracts in OpenROAD
(``flow/extract.tcl``): in the repair on routed wires, and for the final SPEF
of the timing report and the hand-off views.

The repair on routed wires now runs in rounds: extract, repair to a 10%
margin of the slew and capacitance limits, route the changes, extract again,
until no limit breaks, three rounds at most.

Result
------

=====================================  ==================================
Figure                                 r09
=====================================  ==================================
Round 1 (after the first route)        4 slew and capacitance violations
Round 2 (after the repair's route)     0
Flow's final setup slack at ss         +0.232 ns (r08 flow: +0.046 ns)
Flow's final hold slack at ff          +0.064 ns
Sign-off ``electrical``                pass, 19 of 19 items
Sign-off ``slack``                     pass, setup +0.233 ns, hold +0.060 ns
Flow to GDS at 8 threads               7 min 20 s (3 min 30 s before)
=====================================  ==================================

The flow's own setup figure now agrees with sign-off's; the layout tool's
extraction had read it 0.19 ns worse.
