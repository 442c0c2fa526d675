source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_copy
read_def $build_dir/final.def
save_image -resolution 4 $build_dir/final.png
