r06: the first routed layout
============================

The flow took the design from synthesis to GDS in about three minutes at
eight threads: scan stitched into 12 chains after global placement, the
clock tree, hold repair in shift mode, global and detailed routing on met1 to
met4 around the reserved met4 tracks, fill and the GDS merge. The router
ended with no violation and no antenna. ``signoff run --only`` of the layout,
timing and deck groups then gave:

=======================  ==========================================
Check                    Result
=======================  ==========================================
placement, macros, grid  pass
routing, antenna         pass (0 router violations)
slack                    pass: setup +0.206 ns at ss, hold +0.077 ns at ff
clocks                   pass: skew 0.579 ns, port skew 0.299 ns, clock slew 146 ps
electrical               pass
constrained, exceptions  pass
lvs                      pass
drc                      fail: 5 markers of npc.2
structure                fail: apb_paddr[1:0] unread
sdc                      fail: scan ports have no functional port entry
=======================  ==========================================

Lines from the report::

    drc  rule/npc.2: 5 of 'npc.2 : min. npc spacing' at (2317.40, 931.73),
         (2508.30, 1410.52), (2441.60, 822.93) and 2 more
    structure  2 unread inputs not listed under [[allow]]: apb_paddr[0], apb_paddr[1]
    sdc  scan_in[0], scan_in[10], ... : no [[timing.port]] gives input_ns

The clock trees are long on this die: mean insertion delay is 5.9 ns for
``core_clk`` and 6.1 ns for ``apb_pclk`` at ss. The port budgets count from
the mean arrival at the port registers, and all 258 core and 167 APB port
registers lie within 0.09 ns of it.

The byte-address bits are ignored by specification and are now listed under
``[[allow]]``; the scan ports, which carry no data in functional mode, got a
port entry of zero. The npc.2 markers have not been traced to their cells yet
and remain open. Power, IR drop,
gate-level simulation, equivalence and crossings were not run in r06.
