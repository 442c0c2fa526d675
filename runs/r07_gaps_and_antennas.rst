r07: wider middle gaps, SRAM antennas and npc.2
===============================================

Three faults of r06 and its successors were traced and fixed in the flow.

Congestion after the clock tree
-------------------------------

With every gap between macro columns at 100 um, global routing after the
clock tree and repair left 1,087 gcell edges short, on met2 and met4 in the
two middle gaps across row 2. The write-back to the row 2 weights and the
pool deltas both leave the MAC channel there, and repair had strung buffers
along the gaps. The two middle gaps are now 150 um, the eastern one stays at
100 um, and the west column gives up the width (378 to 281 um). The gaps
between two macros get no rows and a hard blockage for the global placer.
Overflow after the tree went to 0.

SRAM input antennas
-------------------

The SRAM LEF states no antenna data, and the run-time copy gives each input
pin a gate area of 0.06 um2. Sign-off's antenna check counts no diode at a
macro pin, and the kit's LEF gives the diode cells a gate area that lowers the
ratio of every net that a diode joins, so the router saw nets as clean that
sign-off failed. The flow now reads a run-time copy of the cell LEF without
the diodes' gate area, puts a diode beside the driver of every net into an
SRAM input, and holds the nets into the SRAMs' met3 side pins to met1 and
met2, where about 14 um of met3 had been enough to break the side-area ratio.

npc.2
-----

The five markers of r06 were ``and2_0`` cells abutting their neighbours, the
same fault that the kit shows for ``conb_1``. One site of padding on each side
of ``and2_0`` cleared them.

Result
------

The layout of this state was judged by ``signoff run --only`` in two parts
(every check but the function group, ``rtl``, ``gatesim`` and ``mutants``):

================  ===================  ===================
Figure            r06                  r07
================  ===================  ===================
Setup at ss       +0.206 ns            +0.311 ns
Hold at ff        +0.077 ns            +0.058 ns
Overflow          0 (before the tree)  0 (after the tree)
Antenna           pass                 pass
Kit DRC deck      5 npc.2 markers      see below
Clock skew        0.579 ns             0.417 ns
Placed cells      not recorded         100,325
Utilization       58.5%                58.7%
================  ===================  ===================

Crossings failed on 695 clock-domain crossings without a ``[[crossing]]``
entry, which r08 deals with. Power passed and static IR drop passed with the
supplies taken at the met5 pins, which is how the block is fed. ``gatesim``
passed on the synthesized and final netlists from three random starts and
from all ones, and ``rtl`` passed with 1,330 of 37,419 compare points (the
lane multipliers' registers) resting on 64 random runs of 20,000 cycles.
