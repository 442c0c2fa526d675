write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
log_step "abstract $view_dir/$design.lef"
