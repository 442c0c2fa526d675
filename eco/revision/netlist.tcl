# REVISION 0x03 ON METAL
# Bit 1 of ID.REVISION moves from the low output of its tie cell to the high
# output of the same cell. No cell is added, moved or resized. The tie and
# its net are held against repair in the layout, so the hold is lifted on
# the cell and on the net that it leaves.
set tie [eco_inst {u_apb.g_revision[1].u_tie}]
eco_expect $tie conb_1
set low [eco_pin_net $tie LO]
$tie setDoNotTouch 0
$low setDoNotTouch 0

# The high output keeps the open net that synthesis gave it, if any.
set high [[eco_term $tie HI] getNet]
if {$high eq "NULL"} {
    set high [eco_new_net revision_bit1_high]
    eco_connect $tie HI $high
} elseif {[llength [$high getITerms]] != 1} {
    error "patch: [$tie getName]/HI already drives [expr {[llength [$high getITerms]] - 1}] pins"
}
$high setDoNotTouch 0
set moved 0
foreach term [$low getITerms] {
    if {[$term isOutputSignal]} continue
    eco_connect [$term getInst] [[$term getMTerm] getName] $high
    incr moved
}
if {$moved == 0} {
    error "patch: the low output of [$tie getName] drives nothing"
}
log_step "revision bit 1: $moved loads moved to the high output"
