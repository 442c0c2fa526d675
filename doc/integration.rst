Integration notes
=================

These notes are for the SoC team that places Kyle-RNC next to the audio hub.
Ports, registers and timing of the frames are in the interface
specification; this page covers what the chip needs around the block.

Clocks and resets
-----------------

- ``core_clk`` runs at 106 MHz (9.433 ns) and ``apb_pclk`` at 50 MHz. The
  two are asynchronous; every path between them is bounded by a
  ``set_max_delay`` of 9.433 ns in the block's constraints.
- At power-up both resets must be asserted with both clocks running.
  ``core_rst_n`` must stay low for at least 16 core cycles and 6 APB cycles,
  ``apb_presetn`` for at least 4 APB cycles. The core reset is synchronized
  on assertion as well as release, so it needs the clock.
- After the core reset the block clears its history for about 520 cycles and
  ignores frames for 1,024 cycles. ``STATUS.CORE_READY`` tells software when
  the core is back.

Software start-up
-----------------

1. Load the 16 secondary paths through the window (banks 6 and 7). Each path
   with its delay must fit 66 samples.
2. Clear the weights with ``CMD.CLEAR`` and wait for ``CLEAR_DONE``, or load
   them through the window (banks 0 to 5). A core reset does not clear them.
3. Write ``STEP`` (``MU``, ``DSHIFT``, ``GSHIFT``) and ``LEAK``.
4. Set ``CTRL.FILTER_EN`` and ``CTRL.ADAPT_EN``. Adaptation starts with the
   hop that ends at frame 255 after the core reset.

``GSHIFT`` sets the gain ahead of the gradient's first rounding. At 13 the
gradient is clean for signals near -16 dBFS; lower it by one for every 6 dB
that the references and errors fall below that.

Pins and floorplan
------------------

The south edge carries the audio hub's pins in its order, west to east:
``smp_valid``, references 0 to 5, microphones 0 to 3, ``core_clk``,
``spk_valid`` and loudspeakers 0 to 3, each bus LSB first. APB, reset and
scan pins are on the west edge. Signals use met1 to met4. Met5 carries the
power straps only, and they are the block's supply pins (``VPWR``,
``VGND``). Every fourth met4 track between the met4 straps is left free for
the chip's amplifier diagnostic bus.

Timing budgets
--------------

The block's ports are timed against the mean clock arrival at its port
registers: 3.8 ns input delay on the sample frame, 4.2 ns output delay on the
loudspeaker frame, and 10 ns each way on APB. Inputs are driven by
``sky130_fd_sc_hd__buf_4`` and outputs loaded with 20 fF in the constraints.
The SRAM macros have a typical timing view only; their paths carry a 10%
derate and figures that rest on them are estimates.

Test
----

Scan shift runs at 25 MHz with ``scan_en`` and ``scan_mode`` at 1, over 12
chains on ``scan_in[11:0]`` and ``scan_out[11:0]``. ``scan_mode`` bypasses
the reset synchronizers and ``scan_en`` enables every clock gate.

Hand-off views
--------------

``make views`` writes the GDS, a LEF abstract, Liberty for each corner, the
final netlist, SPEF for each corner and the constraints for each mode, and
the pin order and rule scripts are in ``flow/``.
