# The flat side of scripts/port_timing.tcl in the layout tool, which links a
# netlist against the cell and SRAM abstracts.
source flow/settings.tcl
read_lef $tech_lef
read_lef $kit_cell_lef
read_lef $sram_lef
source scripts/port_timing.tcl
