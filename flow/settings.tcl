# DESIGN
set design kyle_rnc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set mode_sdc {func constraints/func.sdc shift constraints/shift.sdc}

# KIT
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set kit_cell_lef $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set cell_lef $build_dir/kit/sky130_fd_sc_hd.lef   ;# run-time copy without diode gate area
set corner_lib [dict create \
    ss $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corner_rc_rules [dict create \
    ss $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    tt $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
    ff $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cells {sky130_fd_sc_hd__conb_1 HI sky130_fd_sc_hd__conb_1 LO}
set buffer_cell sky130_fd_sc_hd__buf_4

# SRAM
# The flow reads run-time copies of the SRAM views (flow/kit_views.tcl): the
# Liberty with its data and control inputs held to sram_pin_slew_limit in
# place of the view's 0.04 ns, and the LEF with antenna gate area.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $kit_dir/sky130_sram_macros/lef/$sram_master.lef
set sram_lib $kit_dir/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
set sram_lef_copy $build_dir/kit/$sram_master.lef
set sram_lib_copy $build_dir/kit/${sram_master}_TT_1p8V_25C.lib
set sram_antenna_gate_area 0.06
set sram_pin_slew_limit 0.15                   ;# ns at ss, derived in the plan
set sram_limited_pins {din0 addr0 addr1 wmask0 csb0 csb1 web0}
set sram_driver_cell sky130_fd_sc_hd__buf_16
set sram_driver_offset 4.0                    ;# um beyond the halo, before legalizing
set sram_pin_reach 60.0                       ;# side pins farther than this from a channel get a strip

# CELLS BARRED
# Scan and enable flops come in only through the scan swap, so that every
# register maps to a plain flop with a mux-D twin of the same drive.
set kit_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}
set synth_dont_use [concat $kit_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlrb*
}]
set synth_corner ss

# FLOORPLAN
set core_utilization 55.0                     ;# cell and macro area over core area, percent
# A placed design carries taps, repair buffers and the scan swap on top of the
# target; over 68% on met1 to met4 has not routed clean on sky130hd.
set utilization_limits {50.0 68.0}
set core_aspect 0.75                          ;# height over width
# Core of releases 1.0 and 1.1, which the chip's floorplan holds: the size
# that the target utilization gave for the 1.0 netlist. Empty sizes the core
# from the netlist again.
set core_size {3473.92 2605.76}                ;# um, width and height
set core_margin 20.0                          ;# core to die, room for the ring
set south_strip 350.0
# Vertical wires between the channels pass the macro rows through the gaps
# between columns, west to east below. At 60 um a trial global route left
# 7,200 gcell edges short on met2 and met4 beside the macros of rows 1 and 2.
# At 100 um the two middle gaps still ran short across row 2, where the
# write-back to the row 2 weights and the pool deltas cross from the MAC
# channel, so they are 150 um wide and the west column gives up the width.
set macro_column_gap 100.0                    ;# least gap, as checked
set macro_column_gaps {150.0 150.0 100.0}
set east_channel 60.0
set macro_halo 10.0                           ;# placement keep-out around each SRAM
set macro_top_grid 6.9
set macro_top_offset 0.8
# Shares of the height left between the macro rows, south to north, the last
# being the channel along the north edge: read ports and MACs between rows 1
# and 2, write ports between rows 2 and 3, lane reads between rows 3 and 4.
# The channel above row 2 takes the most, since the wires out of the gaps
# fan out along it.
set channel_shares {180 200 140 80}
set north_channel_least 60.0
# Rows from south to north, slots from west to east; {} is a slot left for logic.
set macro_rows {
    {R0 {u_his0 u_his1 u_wgt0 u_wgt1}}
    {MX {u_wgt2 u_wgt3 u_wgt4 u_wgt5}}
    {R0 {{} u_pool0 u_pool1 u_pool4}}
    {MX {u_pool2 u_pool3 u_sec0 u_sec1}}
}
set short_row_limit 14.0                      ;# rows shorter than this get no tap, so none is made

# PINS
set south_pin_layer met2
set west_pin_layer met3
set pin_corner_keepout 60.0
set south_pins {
    smp_valid smp_ref0[*] smp_ref1[*] smp_ref2[*] smp_ref3[*] smp_ref4[*] smp_ref5[*]
    smp_err0[*] smp_err1[*] smp_err2[*] smp_err3[*]
    core_clk spk_valid spk_drv0[*] spk_drv1[*] spk_drv2[*] spk_drv3[*]
}
set west_pins {
    core_rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*]
    apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr apb_irq
    scan_en scan_mode scan_in[*] scan_out[*]
}

# POWER GRID
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 55.2                      ;# 60 met4 tracks
set met5_strap_width 1.6
set met5_strap_pitch 54.4                      ;# 16 met5 tracks
set ring_width 5.0
set ring_spacing 1.7
set ring_core_offset 2.0

# ROUTING LAYERS
set min_routing_layer met1
set max_routing_layer met4
set supply_top_layer met5
set clock_routing_layers met3-met4            ;# clock nets above the last buffer stage, from global routing on

# MANUFACTURABILITY RULES
set pad_pin_count 6                           ;# masters with this many signal pins or more get padding
set pad_sites 1
set reserved_track_step 4                     ;# every fourth met4 track between straps
set reserved_layer met4
# These masters break npc.2 against some neighbours when abutted (and2_0
# against buf_1, clkbuf_1, o21ai_0 and a21boi_1 in the kit's deck), so they
# keep one site free on each side as well.
set npc_padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# SCAN
set scan_chain_count 12
set scan_clocks {core_clk apb_pclk}            ;# most flops first
set stripe_height 40.0                        ;# serpentine stripes within a chain's band
set lockup_master sky130_fd_sc_hd__dlxtn_1
set lockup_name scan_lockup                   ;# listed as an allowed latch at sign-off
set sync_first_stage {*.stage1*}              ;# first flop of rnc_sync and rnc_rstsync
# Held by case analysis in both modes, and set free for design rule repair
set scan_control_ports {scan_en scan_mode}

# SPARE CELLS
# Groups of spares for metal-only fixes, with every row within reach of a
# group along x and y. Inputs are tied low and outputs stay open.
set spare_reach 200.0                         ;# um from any row to the nearest group
set spare_least_row 100.0                     ;# grid sites on longer row pieces only
set spare_group_rows 4
set spare_sample_step 20.0                    ;# um along a row while groups are chosen
# Two flops and two mux2 a group, which with the tie outputs make an AND,
# OR or inverter, and a buf_4 and a buf_8 for long nets: in 1.3 a 194 fF net
# reached 0.91 ns through a buf_4.
set spare_mix {
    sky130_fd_sc_hd__sdfrtp_1 2
    sky130_fd_sc_hd__mux2_1   2
    sky130_fd_sc_hd__buf_4    1
    sky130_fd_sc_hd__buf_8    1
}
# Groups in the regions below take three flops, so that a change of the
# size of 1.3's (three registers a loudspeaker) finds its flops in one group.
set spare_dense_mix {
    sky130_fd_sc_hd__sdfrtp_1 3
    sky130_fd_sc_hd__a32o_1   1
    sky130_fd_sc_hd__and2b_1  1
    sky130_fd_sc_hd__mux2_1   2
    sky130_fd_sc_hd__mux4_1   1
    sky130_fd_sc_hd__buf_4    1
    sky130_fd_sc_hd__buf_8    1
}
# Regions of denser groups, each a box between floorplan edges (south,
# north, west, east) and its reach. Edges are core_<side>, row<n>_<bottom or
# top> of the SRAM rows counted from the south and column<n>_<west or east>
# of the SRAM columns counted from the west. The placer puts the sequencer
# in the channels on both sides of SRAM row 2 and in the strips of the first
# gap between them, the APB and crossings in the channel above row 2, west
# of the first gap, and the front end in the south strip.
set spare_regions {
    sequencer {row1_top row3_bottom column1_east column2_east} 120.0
    apb       {row2_top row3_bottom core_west column1_east}    150.0
    front_end {core_south row1_bottom core_west column2_east}  160.0
}
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_tie_fanout 8                        ;# inputs on one spare tie net at most
set spare_prefix spare_
# The revision of the ID register comes from these tie cells, one a bit, so
# that a metal-only change can set it. They are held like the spare ties.
set revision_ties {u_apb.g_revision*u_tie}
set revision_tie_count 8

# PLACEMENT
set place_corners {ss}
set place_density 0.55
# PLACE_SEED gives another global placement of the same plan, for the
# stability of the clock tree; releases are built with seed 1.
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
set setup_margin 0.0
set max_fanout 16

# CLOCK TREE
# From the tree on, setup is repaired at ss and hold at ff.
set repair_corners {ss ff}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 24
# With the planned tree the builder works on taps of a few hundred sinks; at
# 60 um its leaves took 7 to 9 registers of the 24 allowed, and the deepest
# tap subtrees ran 4 to 5 stages.
set cts_cluster_diameter 100.0
set cts_max_skew 0.25
# Sign-off holds clock pins to 150 ps at tt. On this tree the slew at ss is
# 1.67 times that at tt, so 250 ps at ss, less a reserve for the routes.
set cts_max_sink_slew 0.22
# Builder levels and ungated roots are sized to their load, smallest size
# first. On routed wires the slew at ss came to about 1.2 times the
# placement estimate (run r21b), so 0.18 ns here keeps sign-off's 150 ps at
# tt.
set cts_size_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_size_slew 0.18
set cts_size_long_wire 150.0                   ;# um of bounding box, half perimeter
# Planned tree (doc/plan.rst, Clock tree): trunk and branches of clkbuf_16 at
# points computed from the floorplan, a tap for each band of columns in each
# channel, the gates copied to every tap that holds this many of their
# registers, and the tree builder below the taps only. Branches that arrive earlier than the latest by more than the
# tolerance get delay cells at their roots, the fewest that bring them
# within it.
set cts_plan_buffer sky130_fd_sc_hd__clkbuf_16
set cts_ungated_root sky130_fd_sc_hd__clkbuf_16
set cts_gate_clone_least 8                     ;# registers; fewer go to the nearest copy
set cts_gate_clone_reach 400.0                ;# um; a tap farther than this from every copy gets its own
set cts_tap_least 16                          ;# sinks; smaller groups join the nearest tap of their channel
set cts_tap_most 300                          ;# sinks; larger groups are cut into sub-bands
set cts_tap_widest 400.0                      ;# um of sink spread; wider groups are cut into sub-bands
set cts_branch_fanout 6                       ;# branch drivers on one quadrant driver
set cts_trunk_stages 1                        ;# buffers from the core_clk pin to the centre: 1 (T0) or 2 (T0, T1)
set cts_trunk_spacing {*2}                    ;# trunk net spacing, a factor of the layer's
set cts_pin_buffer_inset 5.44                 ;# um from the core edge to the buffer beside a clock pin
set cts_branch_tolerance 0.03
set cts_pad_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set cts_root_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set cts_gate_cell sky130_fd_sc_hd__sdlclkp_4               ;# gates at the taps start at this size
set cts_gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set cts_first_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set cts_pad_most 8                            ;# delay cells at one root at most
set cts_strong_most 12                        ;# latest branches given back full-size builder cells, at most
set cts_route_lead 0.02                        ;# ns below the weighted mean that the trim on global routes aims at
# Balance on extracted wires after the first detailed route
# (flow/clock_balance.tcl). The chip balanced its APB bridge to 1.3's
# apb_pclk insertion, within the bands below; the tree aims at half of them.
set clock_balance_rounds 3
set clock_balance_window 0.26                  ;# ns at ss; the target for all sinks is 0.35 ns of skew
set clock_balance_slew 0.35                    ;# ns at ss, at the pins that a trimmed cell drives
# Finer steps than the tree stage's: between the delay cells of
# cts_pad_cells a branch moved by 0.15 to 0.3 ns, and two branches stayed
# 0.1 ns late.
set clock_balance_pad_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1}
set clock_balance_root_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set apb_reference_mean {ss 4.082 ff 1.503}
set apb_reference_band {ss 0.10 ff 0.05}
set apb_delay_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1}
set balance_clocks {core_clk apb_pclk}        ;# reference tree, tree delayed at its root
set balance_cell sky130_fd_sc_hd__clkbuf_2
set balance_corner ff
set balance_tolerance 0.03
set balance_most_cells 40
set hold_margin 0.1
# Registers on port paths stay within the larger of 3% of the period and
# 0.5 ns of their clock's mean arrival, the sign-off window with macros.
set port_groups {
    core_clk {smp_*} {spk_*}
    apb_pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr apb_irq}
}
set port_register_window {0.03 0.5}

# ROUTING
set groute_iterations 100
# Setup slack that repair on the global routes keeps, hold repair included.
# At 0, hold repair of the removal checks spent the recovery slack of the
# core_rst_n paths down to +0.003 ns (r16). Release 1.4 must keep the
# +0.416 ns of 1.3 at ss, so repair aims above it.
set route_setup_margin 0.45
set route_slew_margin 20                      ;# percent of the limits kept for detailed routes
set route_cap_margin 20
set groute_repair_rounds 3                    ;# rounds at most on global routes
# Repair on the routed layout, extracted as sign-off extracts it. The first
# round repairs to the margins; later rounds run only while a slew or
# capacitance limit is broken or setup at ss or hold at ff is negative.
set routed_slew_margin 10                     ;# percent kept in that repair
set routed_cap_margin 10
# Setup and hold are repaired to 20 ps on extracted wires, the most by which
# the flow's final timing may differ from sign-off's (make compare_timing).
# Repair to the 0.45 ns kept on global routes made each routed round worse
# on the release placement (+0.684, -0.040, -0.257, -1.608 ns, run r22).
set routed_timing_margin 0.02
# Release 1.4 holds setup at ss at +0.416 ns or better, 1.3's figure. The
# balance on extracted wires moves launch and capture, and left a clock
# gate's enable at +0.425 ns (run r27), so routed paths are repaired up to
# this margin.
set routed_setup_margin 0.45
set routed_repair_rounds 3                    ;# rounds at most
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30                         ;# percent kept below the antenna ratios
set droute_iterations 64
set sram_side_pin_layer met3
set sram_side_net_layers met1-met2
# Router-specific options and the command that holds given nets to a layer
# range come from the tool settings; both may be empty.
set droute_tool_options [expr {[info exists ::env(DROUTE_OPTIONS)] ? $::env(DROUTE_OPTIONS) : ""}]
set net_layers_command [expr {[info exists ::env(NET_LAYERS_COMMAND)] ? $::env(NET_LAYERS_COMMAND) : ""}]

# FILL AND GDS
set filler_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set cell_gds $kit_dir/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set sram_gds $kit_dir/sky130_sram_macros/gds/$sram_master.gds
set gds_layer_map $::env(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
