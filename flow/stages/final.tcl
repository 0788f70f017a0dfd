source flow/lib/stage.tcl
source flow/lib/report.tcl
load_stage 10_eco
# Port budgets count from the built tree, as in the tree stage.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# FILL CELLS
# Fillers carry only rails, so they go in after detailed routing.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
mark final filler_placement

# METAL FILL
density_fill -rules $platform_dir/fill.json
mark final density_fill

# TIMING FROM THE ROUTED WIRES
# The DEF and the database are written before extraction, which drops the router's patches.
write_def $build_dir/final.def
save_stage final
foreach corner $corners {
    extract_corner $corner $build_dir/final_$corner.spef
    read_spef -corner $corner $build_dir/final_$corner.spef
}
file copy -force $build_dir/final_$setup_corner.spef $build_dir/final.spef
report_slack final
report_paths final
