source flow/lib.tcl

read_views $place_corners
load_stage spares
read_mode func

set_routing_layers -signal $min_routing_layer-$max_routing_layer
log_step "padding on [apply_padding] masters"

# PORT BUFFERS
buffer_ports -buffer_cell $buffer_cell

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage global
