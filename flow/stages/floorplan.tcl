source flow/lib/stage.tcl
set ::stage_start [clock milliseconds]

read_views
read_verilog $build_dir/1_synth.v
link_design $design
source flow/trk/floorplan.tcl

save_stage 2_floorplan
