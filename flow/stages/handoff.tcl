source flow/trk/setup.tcl

# ONE CORNER
# Each timing view is written in a session of its own: with several corners
# loaded, a fast view takes the slow corner's clock-to-output and hides hold
# misses at the top.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_timing_model -library_name trk_$corner -cell_name trk $handoff_dir/trk_$corner.lib

# NETLIST AND ABSTRACT
if {$corner eq $setup_corner} {
    write_verilog $handoff_dir/trk.v
    write_verilog -include_pwr_gnd $handoff_dir/trk.pg.v
    write_abstract_lef -bloat_occupied_layers $handoff_dir/trk.lef
}
