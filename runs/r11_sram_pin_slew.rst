r11: a driver beside every SRAM pin group
=========================================

r10 left the SRAM inputs at up to 0.633 ns of slew at ss
(``u_sec0.u_macro/addr0[6]``). The SRAM view's tables end at 0.04 ns, so
every input arc past that was extrapolated, the worst about 16 times past
its table. The flow's copy of the view had dropped the pin limit, and only
the constraints' 0.75 ns held these pins.

Diagnosis
---------

We gave the address, data, mask, chip-select and write-enable pins a limit
of 0.15 ns at ss in the flow's copy of the view (the plan derives it, in
"Memories") and ran the flow three times. Each row below is the worst slew
at ss by pin class on the final layout, extracted, from ``make
closure_report``'s table.

=======  =========  ==============  ===============  ==============
Class    r10        limit only      corner drivers   strips (r11)
=======  =========  ==============  ===============  ==============
addr0    0.633      0.232           0.159            0.116
addr1    0.581      0.121           0.118            0.114
din0     0.623      0.126           0.120            0.124
wmask0   0.485      0.102           0.114            0.111
csb0     0.512      0.110           0.096            0.095
csb1     0.567      0.249           0.083            0.084
web0     0.527      0.106           0.101            0.110
=======  =========  ==============  ===============  ==============

With the limit alone, repair met it on the bottom-edge pins, which face a
channel, but not on the short-edge pins. The gaps between macro columns
have no rows, so repair left their drivers in the channels, 270 to 580 um
away, and 19 pins still broke the limit after three rounds of repair on the
routed wires (``u_wgt2.u_macro/csb1`` at 0.25 ns).

With a ``buf_16`` of its own at the channel corner nearest each short-edge
pin, three pins were still 0 to 10 ps over. These are ``addr0[5]`` and
``addr0[7]``, 140 to 185 um up the left edge, whose met2 wire from the
corner loads the driver with 0.053 to 0.057 pF:

::

    0.102  0.177  0.398   8.670 v rebuffer11946/X (sky130_fd_sc_hd__buf_6)
    0.057  0.077  0.393   9.063 v sram_pin_driver35764/X (sky130_fd_sc_hd__buf_16)
           0.110  0.019   9.082 v u_wgt3.u_macro/addr0[5]
    0.053  0.109  0.393  11.153 ^ sram_pin_driver35718/X (sky130_fd_sc_hd__buf_16)
           0.151  0.018  11.170 ^ u_wgt0.u_macro/addr0[7]

Fix
---

The floorplan keeps a strip of rows outside the halo beside each group of
short-edge pins that lies more than 60 um from both channels (``addr0[8:2]``
on the left edge, ``addr1[6:2]`` on the right), 23 strips in all, and the
gap's blockage stops short of them. The first strips were 20 um wide. Their
rows met a met4 strap of one supply only, so the grid generator joined the
other rail with short met4 straps of its own (44 to 241 um), which closed
four reserved tracks over 44 to 61 um each. A strip now reaches past the
second strap from the halo (29 to 57 um), and the grid has no short straps. Placement puts one
``buf_16`` beside each of those pins and one at the channel corner for the
other short-edge pins, 225 in all, fixed and kept from repair. The nets
from the drivers to the pins are now under 40 um, and no limit broke after
the first route.

Clock tree and timing moved with the placement. On the layout with strips
(before the reservation change of r13) the setup slack at ss was +0.207 ns,
hold at ss +0.410 ns, and the core tree's mean insertion 5.93 ns with
0.547 ns of skew, against 5.37 and 0.568 ns in r10 (r12 gives the spread
of the tree between runs).

Not checked
-----------

Sign-off holds these pins to the constraints' 0.75 ns, since the timers
accept no limit on a single pin. The 0.15 ns limit is the flow's, and
``make closure_report`` fails when a pin breaks it. SRAM paths still rest
on a typical-only view and remain estimates.
