r02 and r03: channels between the macro columns
===============================================

With 60 um between the macro columns, as the plan had it, a trial global
route after placement left 7,206 gcell edges short of tracks, on met2 and
met4 beside macro rows 1 and 2. The congestion map showed the overflow at
the west short edges of the SRAMs, where the port 0 control pins come out,
and in the channels between the weight banks, where the six MACs sit. The
reserved met4 tracks take a quarter of met4 there too.

We widened the column gap to 100 um, which the smaller cell area allowed.
The next trial route left no overflow, and placed timing was +0.083 ns. The
east channel stayed at 60 um.

=============  ==========  =========  ========================
Column gap     WNS (ns)    Overflow   Slew and load misses
=============  ==========  =========  ========================
60 um          +0.477      7,206      392
100 um         +0.083      0          0
=============  ==========  =========  ========================

The RTL was still changing between these runs, so the slack figures are not
a like-for-like comparison; the overflow is.
