Integration notes
=================

These notes are for the SoC team that places Kyle-RNC next to the audio hub.
Ports, registers and frame timing are in the interface specification. This
page covers what the chip must provide around the block, and what comes
with it. Figures are from the release run named in the README, on the
final layout with extracted parasitics, unless a line says otherwise.

Release 1.4
-----------

Release 1.4 is a new layout of the 1.3 function, with the history window
mended, for the chip's next full mask set: new base layers, with the ports, pins, pin order and outline of
1.3, so the chip's floorplan takes it unchanged. What changes for the
chip:

- Software. The registers are those of 1.3, and 1.3's rules for the mute
  and the hold after it apply. A ``WIN_DATA`` access to history now waits
  only while a phase 1 load step runs, so it completes within the
  interface's longest wait of about 34 us (1.3 held it for the whole of
  phase 1, up to about 80 us), and so do the settings that follow an APB
  reset which ended such an access. Software written to the interface
  needs no change.
- ``ID``. ``ID.REVISION`` still reads 0x02, so software cannot tell 1.4
  from 1.3. The interface specification ties ``REVISION`` to what software
  sees, and 1.4 changes nothing that software written to the interface
  depends on: a history access now ends within the bound that the
  interface always gave (as 1.2 kept 1.1's 0x01). The layouts are told
  apart by the SHA-256 of their final DEF.
- Masks. Every layer is new.
- Clocks. Clock gates now stop the SRAM banks, the front end's sample and
  frame registers and the bin stage's spectrum registers when they hold,
  and the tree is sized to its loads. The mean insertion of each clock
  stays within 0.10 ns of 1.3's at ss and 0.05 ns at ff (see Clocks):
  ``core_clk`` 3.964 ns at ss (1.3: 3.998) and 1.444 ns at ff (1.455),
  ``apb_pclk`` 4.116 ns at ss (4.082) and 1.499 ns at ff (1.503), so the
  chip's balance of the audio hub and the APB bridge does not change.
- Power. 165.7 mW at the workload (1.3: 247.4 mW), the clock tree
  21.99 mW (1.3: 30.0 mW). A gated SRAM sees no clock edge while it is not
  accessed, and its Liberty charges its internal power per edge, so the
  SRAM share fell to 109.4 mW (estimate).
- Spare cells. A new plan (see Spare cells); no spare is used.
- Scan. 12 chains as before; the order follows the new placement.

Release 1.4 passed its record run (r27e) and its release run (r27f,
``SIGNOFF PASS``, see the README), and its hand-off views were written and
checked in both.
Its layout is built at 8 threads (``RELEASE_THREADS`` in the Makefile),
and ``make release_1_4`` checks the final DEF against
``eco/release_1_4.sha256`` (``29a31512...``), the start of the next ECO.

Release 1.3
-----------

Release 1.3 is a metal-only change of the 1.2 layout: the same base layers
(every cell, its place and the fill), ports, pins, pin order, outline and
clock tree. The chip keeps the 1.2 base masks and takes new metal and via
masks. What changes:

- Software. After a loudspeaker's mute is cleared, the commits of the next
  two hop ends after its last muted frame still hold that loudspeaker (the
  interface specification, Hold after the mute is cleared), so no commit
  applies a step computed while it was silent. Release 1.3 needs no
  software workaround; the sequence for 1.2 (clear ``SPK_MUTE`` with
  ``ADAPT_EN`` and set ``ADAPT_EN`` again after two hop ends) still works.
  ``ID.REVISION`` reads 0x02, so software tells 1.3 from 1.2.
- Masks. The layers that differ from 1.2 are mcon, met1, via, met2, via2,
  met3, via3 and met4 (``make mask_layers``, XOR of each layer against the
  1.2 GDS). li1, poly, diffusion, wells, implants, via4 and met5 are those
  of 1.2.
- Spare cells. 41 spares of five groups are used (see Spare cells); the
  table view says which.
- Scan. Chains 5 and 8 take the 12 new flops (1,018 and 1,012 flops); the
  others keep 1,009 or 1,010.
- Timing views, the abstract, the netlist and the SPEF are written again
  from the 1.3 layout. The clock insertion is that of 1.2 within 1 ps.

The SHA-256 of the 1.3 final DEF is in ``eco/release_1_3.sha256``, for the
next ECO's start.

Release 1.2
-----------

Release 1.2 is a new layout of the 1.1 function: the same ports, pins, pin
order and outline, so the chip's floorplan takes it unchanged, and new base
layers. What changes for the chip:

- Clock insertion. ``core_clk`` now comes through a planned tree and
  reaches its registers 1.66 ns earlier at ss and 0.61 ns earlier at ff
  (see Clocks). The port budgets count from the mean arrival, so the
  hub's frame registers must be balanced to the new insertion again, at
  every corner.
- Spare cells. 142 groups of spare gates and flops stand in the rows for a
  metal-only fix (see Spare cells).
- Revision. ``ID.REVISION`` reads 0x01 as before, and each of its bits now
  comes from a tie cell that a metal-only change can rewire (see Revision).
- Scan: the chains hold the same flops; their order follows the new
  placement, and the spare flops are on no chain.

Releases 1.0 to 1.3 shipped their own views. Figures below are those of
the 1.4 record run (r27e) where a line says 1.4, and of release 1.3
(equal to 1.2's) elsewhere; the spare cells are those of the 1.4 plan.

Clocks
------

``core_clk`` runs at 106 MHz (9.433 ns) and ``apb_pclk`` at 50 MHz (20 ns).
They are asynchronous in functional mode, and every path between them is
bounded by a ``set_max_delay`` of 9.433 ns in the block's constraints.

Insertion delay from the clock pin to the registers and the SRAM clock
pins, in ns, from ``make clock_report`` on the extracted final layout of
1.4, with 1.3's mean and skew beside it:

==========  ======  =======  =======  =======  ======  ========  ========
Clock       Corner  Minimum  Mean     Maximum  Skew    1.3 mean  1.3 skew
==========  ======  =======  =======  =======  ======  ========  ========
core_clk    ss      3.835    3.964    4.084    0.249   3.998     0.324
core_clk    tt      2.132    2.206    2.311    0.178   2.225     0.196
core_clk    ff      1.385    1.444    1.517    0.131   1.455     0.134
apb_pclk    ss      4.042    4.116    4.122    0.079   4.082     0.075
apb_pclk    tt      2.209    2.259    2.264    0.055   2.259     0.037
apb_pclk    ff      1.461    1.499    1.503    0.042   1.503     0.026
==========  ======  =======  =======  =======  ======  ========  ========

Each mean of 1.4 lies within 0.10 ns of 1.3's at ss and 0.05 ns at ff,
so the chip keeps the balance that it made for 1.3 (``make check_clock``
fails otherwise). The tree is balanced on the extracted wires of each
routed layout. The same flow on another placement seed gave a
``core_clk`` mean 0.004 ns from this one with 0.220 ns of skew, and
``apb_pclk`` means of 4.041 and 1.485 ns, also within the bands (run
r27); a rebuild on another seed would still have to be measured again.

Release 1.1 had a mean ``core_clk`` insertion of 5.655 ns at ss and
2.068 ns at ff. The ratio of the corners changed little (2.73 to 2.75),
but the hub's tree must be balanced again to these figures at each corner,
not scaled from one. The timing models carry the same insertion
(``make check_timing_models`` compares it with flat timing).

The port budgets (3.8 ns input delay on the sample frame, 4.2 ns output
delay on the loudspeaker frame, 10 ns each way on APB) count from the mean
arrival of the port's clock at the block's registers, not from the clock
pin. The chip's tree must therefore clock the audio hub's frame registers
at the block's mean ``core_clk`` arrival, and the APB bridge's registers at
the block's mean ``apb_pclk`` arrival, at every corner, within their own
skew budgets. The block keeps its 258 ``core_clk`` port registers within
0.5 ns of the mean and its 167 ``apb_pclk`` port registers within 0.6 ns,
the sign-off window. On-chip variation of 5% applies to every part of the
tree that the hub and the block do not share.

In shift mode both clocks come from the tester at 25 MHz and are timed as
one. The flow delays the root of ``apb_pclk`` with delay cells until its
mean arrival matches that of ``core_clk`` at ff, and after routing sizes
them so that its means lie within half of the bands above around 1.3's, as
early as that allows: ``apb_pclk`` arrives 0.055 ns after ``core_clk`` at
ff (1.3: 0.048 ns), and the block's shift-mode hold allows for that. The
chip must deliver both shift clocks from one source with matched insertion
up to the block's pins.

Resets
------

- ``apb_presetn`` is asserted asynchronously; ``core_rst_n`` is sampled on
  ``core_clk``, so both its assertion and its release take effect at clock
  edges. Both are released through ``rnc_rstsync``. At power-up both must be
  asserted with both clocks running.
- ``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles and at
  least 6 ``apb_pclk`` cycles, with both clocks running, so that the APB
  side sees it.
- ``apb_presetn`` must stay low for at least 4 ``apb_pclk`` cycles.
- The resets may be released in either order. After an APB reset the APB
  side waits for the core's acknowledge to fall. The settings (all enables
  0) are sent to the core ahead of the next ``CMD`` or ``WIN_DATA`` request
  and take effect within 1 us, or within 1 us after the core completes a
  request that the reset ended (at most about 34 us, see the interface
  specification, Transfers); accesses to the other registers complete
  meanwhile. After a core reset the block
  clears its history for about 520 cycles and ignores frames for 1,024
  cycles; ``STATUS.CORE_READY`` tells software when the core is back.
- In ``scan_mode`` the reset synchronizers are bypassed.

Supplies and power
------------------

The block has one supply pair, ``VPWR`` and ``VGND`` at 1.8 V, whose pins
are the met5 straps over the whole block. The SRAMs' ``vccd1`` and
``vssd1`` join them inside the block. The chip connects its met5 (or a
higher layer) to every strap.

Power from the workload run at tt is 165.7 mW in 1.4 (1.3: 247.4 mW), so
each rail carries about 92 mA on average. Of this, 109.4 mW is the SRAMs'
(1.3: 178.1 mW), taken from their typical Liberty and an estimate, and
21.99 mW the clock tree. Activity comes from a run without cell delays, so
glitch power is left out.

Static IR drop in 1.4 is 0.066% (1.19 mV) on ``VPWR`` and 0.067% (1.21 mV)
on ``VGND`` (1.3: 0.096% and 0.092%), with
each SRAM counted at 6 mW and ideal supplies at the met5 pins. The chip's
own grid, bumps and pads are not modelled, so their drop adds to the
block's, and the specification's 3% limit is shared between the two levels.

Reserved met4 tracks
--------------------

Every fourth met4 track between two met4 straps is reserved for the chip's
amplifier diagnostic bus. The straps are 1.6 um wide on a 55.2 um pitch for
each net, ``VPWR`` and ``VGND`` interleaved, and the met4 tracks lie at
x = 0.46 + 0.92n um. Counted from the strap on the west, tracks 4, 8, 12,
16, 20, 24 and 28 of each gap are reserved, which gives
x = 51.98 + 27.6k + 3.68j um with k = 0 to 123 and j = 0 to 6, 868
tracks in all. A strap is supply metal that covers at least a quarter of
the core's height on its x.

158 of them run the full height of the die, from y = 0 to
2649.28 um: 62 in the west column, 33, 33 and 21 in the three gaps between macro columns, and 9 in the east channel. Over the four SRAM columns the macros block met4
themselves, so 694 tracks are closed over each macro and its 10 um
halo (the report lists the closed stretch of each macro), and are free in
the channels between the rows. The block leaves every reserved track free
wherever it is not closed by an SRAM. ``views/kyle_rnc_reserved_tracks.txt``
lists every position and stretch, written from the routed layout by
``scripts/reserved_tracks.tcl``.

The abstract leaves each free stretch open by a minimum-width wire plus the
minimum spacing on each side, and writes its met4 obstruction with
``DESIGNRULEWIDTH 0.3``, so that a router does not hold wide-metal spacing
from it. In a trial with OpenROAD's detailed router, a net given a route
guide along a reserved track ran straight along it. Without a guide the
global router routed round the block, so the bus will need guides or
pre-routes.

Scan
----

Twelve chains run from ``scan_in[11:0]`` to ``scan_out[11:0]``, with
``scan_en`` and ``scan_mode`` at 1 in shift:

=====  ===========  ==========================
Chain  Flops (1.4)  Clocks
=====  ===========  ==========================
0      1012         ``core_clk``
1      1012         ``core_clk``
2      1012         ``core_clk``
3      1012         ``core_clk``
4      1012         ``core_clk``
5      1012         ``core_clk``
6      1012         ``apb_pclk``, then ``core_clk``
7      1012         ``core_clk``
8      1011         ``core_clk``
9      1011         ``core_clk``
10     1011         ``core_clk``
11     1011         ``core_clk``
=====  ===========  ==========================

Chain 6 passes from ``apb_pclk`` flops to ``core_clk`` flops through the
lockup latch ``scan_lockup``. Shift runs at 25 MHz (40 ns) on both clocks
from one source. ``scan_en`` enables every clock gate, and ``scan_mode``
bypasses the reset synchronizers. ``make scan_check`` shifts a random
pattern through every chain of the final netlist.

Spare cells
-----------

The 1.4 layout carries 180 groups of spare cells for a metal-only fix,
1,332 spares with 666 ``conb_1`` tie cells, placed so that every row has a
group within 200 um. Groups are denser where the changes of 1.1 and 1.3
fell: within 120 um of any row of the sequencer's region (the channels on
both sides of SRAM row 2 and the strips of the first gap), 150 um in the
APB and crossings region and 160 um in the front end's strip.

============  ==========================================================
Group         Cells
============  ==========================================================
base (117)    two ``sdfrtp_1``, two ``mux2_1``, ``buf_4``, ``buf_8``
dense (63)    three ``sdfrtp_1``, ``a32o_1``, ``and2b_1``, two ``mux2_1``,
              ``mux4_1``, ``buf_4``, ``buf_8``
============  ==========================================================

Every spare input is on the low output of a tie cell of its group, at most
eight inputs to a tie, and every output is open. The spare flops have
``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` tied low, so they are on
no scan chain and no clock tree.

``views/kyle_rnc_spares.txt`` lists each spare: instance, master, place in
um, orientation and group. ``make check_spares`` holds the final DEF to the
table and fails on a spare that is missing, moved or connected.

To use a spare in a fix:

- Take the nearest group from the table, move the inputs that the fix
  needs from the tie net to their signals, and connect the output. The
  tie cells' high outputs are open, so an input can be tied high too: an
  ``and2b_1`` with ``B`` high is an inverter, a ``mux2_1`` with a select
  tied is a buffer and with a data input tied an AND or OR gate, and a
  flop with ``RESET_B`` high has no reset.
- A spare flop takes its clock from the nearest leaf net of its domain,
  after the gate for a gated register. Time the result, and drive a long
  wire through a spare ``buf_8`` (a 194 fF net reached 0.91 ns of slew
  through a ``buf_4`` in 1.3).
- The spares, the tie cells and their nets are held against repair in the
  layout database. The metal-only ECO stage of release 1.3
  (``flow/eco.tcl`` at ``5af1419``) takes a spare by master and distance
  and works on the routed layout without inserting or resizing a cell; it
  starts from a final DEF checked against its SHA-256.

Revision
--------

``ID.REVISION`` comes from eight tie cells, ``u_apb.g_revision[b].u_tie``
for bit b. The bit's wire is on the cell's ``LO`` output for 0 and on
``HI`` for 1, so 0x01 has bit 0 on ``HI`` and bits 7 to 1 on ``LO``. A new
revision moves a bit's wire to the other output of the same cell, on metal
alone. Release 1.3 moved bit 0 to ``LO`` and bit 1 to ``HI``, which reads
0x02. Release 1.4 keeps 0x02 on new base layers, with bit 1 on ``HI`` and
the other bits on ``LO`` from synthesis on.

SRAMs and estimates
-------------------

- The SRAMs have a typical-only timing view. Their delays carry a 10%
  derate at every corner, and every figure that rests on an SRAM path is an
  estimate.
- The view's delay tables end at 0.04 ns of input slew. The flow holds the
  SRAMs' data, address, mask and control inputs to 0.15 ns at ss with a
  driver beside each pin group (worst 0.128 ns), but the arcs are still
  extrapolated past the table. Sign-off holds these pins to the
  constraints' 0.75 ns.
- Read data leaves the SRAM after the falling clock edge, so each read path
  has half a cycle plus wire to its capture register.
- SRAM power comes from the typical Liberty, and IR drop counts each SRAM
  at 6 mW; both are estimates.
- The DRC deck does not look inside the SRAMs and does not check density.

Timing models
-------------

The Liberty views ``kyle_rnc_func_ss``, ``_tt`` and ``_ff`` model the func
mode only; use ss for setup and ff for hold. Their setup and hold checks
carry the block's derates (5%, and 10% on the SRAMs). Their
clock-to-output and clock-tree delays carry none, so the chip's own 5%
derate applies to them as to any cell, and no cell-check derate may be put
on the block's instance.

A model takes each input's wire as a lumped capacitance on the driver. It
is written by the layout tool's timer, which differs from OpenSTA on the
flat netlist itself by up to 15 ps at a port (hold at ``apb_paddr[3]``,
ss). ``make check_timing_models`` times every port flat in both timers and
finds each model figure within the port's tolerance: table interpolation,
the driver's effect on the lumped wire, the two timers' difference at that
port and 5 ps. A chip path into the block that meets hold at ff by less
than that tolerance (about 5 to 8 ps) is to be timed flat.

Scan shift is not modelled. The chip times it flat, with ``kyle_rnc.v``
read as the block's instance, ``final_ss.spef`` for setup and
``final_ff.spef`` for hold, and the block's ports constrained as
``kyle_rnc_shift.sdc`` does. The block's SDC files time the ports against
its own registers, so they serve flat timing only, never the models.

Rule scripts
------------

The three manufacturability rules are set up by scripts in ``flow/rules/``,
from the technology and cells as loaded. Each defines procedures when
sourced in OpenROAD, with the design and its power grid loaded:

- ``reserved_tracks.tcl``, ``reserve_tracks met4 4 10.0``: reads the
  layer's direction, width and spacing, the design's track grid, the supply
  straps, the die and the block macros with the halo, and puts an
  obstruction on every fourth track between two straps, over the die's
  height, clear of the macro halos.
- ``cell_padding.tcl``, ``pad_cells 6 1``: reads the cell masters as loaded,
  counting signal and clock pins, and gives one site of placement padding
  on each side of the masters with six or more signal pins. Padding is not
  saved, so it is set in every session that places cells.
- ``clock_layers.tcl``, ``hold_clock_layers met3-met4``: reads the clock
  nets and their loads, sets ``set_routing_layers -clock``, and holds the
  nets whose loads are all tree cells to the layers with the router's
  per-net command where it has one.

``scripts/check_rules.py DEF REPORT`` checks a routed DEF against all
three: no signal wire on a reserved track, no clock trunk wire below met3
away from its pins, and the padding on every listed cell. ``make rules``
runs it on the final layout, and ``make rules_bad`` on a copy with one
fault of each kind, which must fail.

Hand-off files
--------------

``make views`` writes these into ``build/kyle_rnc/views``:

================================ =======================================  =============================
File                             Use                                      Checked by
================================ =======================================  =============================
``final.gds``                    layout, with the SRAMs merged            sign-off ``drc`` and ``lvs``
``kyle_rnc.lef``                 abstract; met4 free on the reserved      ``make check_abstract``
                                 tracks
``kyle_rnc_func_ss.lib``,        timing models, func mode                 ``make check_timing_models``
``_tt.lib``, ``_ff.lib``
``kyle_rnc.v``                   final netlist, fill and taps left out    ``make check_views``,
                                                                          ``make equiv``
``kyle_rnc_pwr.v``               netlist with supply pins, for the        ``make check_views``
                                 chip's LVS
``final_ss.spef``,               parasitics at ss (maximum RC), tt and    ``make check_views``
``final_tt.spef``,               ff (minimum RC), with the netlist's
``final_ff.spef``                names
``kyle_rnc_func.sdc``,           constraints of each mode, written after  ``make check_views``
``kyle_rnc_shift.sdc``           the tree
``kyle_rnc_pins.txt``            one row per pin: order along its edge,   ``make check_pin_order``
                                 name, edge, layer, centre
``kyle_rnc_reserved_tracks.txt`` reserved met4 tracks and stretches       written from the routed layout
``kyle_rnc_spares.txt``          one row per spare cell: instance,        ``make check_spares``
                                 master, place, orientation, group
================================ =======================================  =============================

What the checks leave out:

- ``make check_views`` reads every SPEF and SDC on the netlist with no
  unmatched object and finds every loaded net annotated, and it checks the
  supply netlist's supply pins, ports and cell count. It does not compare
  the supply netlist's signal connections with ``kyle_rnc.v`` (both are
  written from one database in one session), and it reads the SDC files
  on the ss libraries only, checking names, not intent. LVS of the supply
  netlist was not run here.
- ``make check_timing_models`` compares setup and hold at the sample and
  APB inputs, clock to output at the loudspeaker and APB outputs and the
  insertion of both clocks. It leaves out the resets, the scan ports and
  minimum-period and pulse-width arcs. Its 5 ps for the model against the
  flat timing of its own timer was measured once and is a constant.
- ``make check_abstract`` places the abstract in a test top and checks the
  free stretches of every reserved track, every pin against the layout's
  ports, and that the layout's met4 lies under the abstract's obstructions.
  It treats spacing as square at corners. It keeps openings of any length,
  266 of them under 5 um.
- ``make check_pin_order`` checks the south edge's order and that the APB,
  reset and scan pins are on the west edge; it does not check the order
  along the west edge.
