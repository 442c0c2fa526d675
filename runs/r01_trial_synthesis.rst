r01: trial synthesis and the lane count
=======================================

The first synthesis of the whole RTL at four lanes, at ss_100C_1v60 with the
technology LEF for wire loads, gave these counts (``synth_cells.rpt``):

=====================================  ========  ============
Class                                  Cells     Area (um2)
=====================================  ========  ============
Flip-flops                             12,053    294,942
Logic                                  47,645    311,117
Full and half adders, majority gates   3,062     61,663
Inverters                              3,994     17,011
Buffers                                936       13,164
Clock gates and ties                   4         46
Total without SRAMs                    67,694    697,942
=====================================  ========  ============

The output filter alone is about 26,400 cells, of which 5,460 are flops,
and the hop engine about 30,400. The estimate in the requirements was
0.94 mm2 of cells; the RTL gives 0.70 mm2, so the core shrank to about
3,471 by 2,603 um at 55% and the west column to about 378 um.

Only four lanes were tried. The specification's schedule needs one pool bank
per speaker, and two or three lanes would take about 28,300 and 27,000
cycles a hop at the nominal spacing, over the 26,500 limit. Six lanes have
no pool map. Four lanes is therefore the count that comes nearest the planned
85,000 placed cells (about 94,000 instances were placed, taps aside, with
scan flops and repair buffers).
