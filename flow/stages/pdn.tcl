source flow/lib/stage.tcl
load_stage 2_floorplan

source flow/trk/pdn.tcl
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

save_stage 3_pdn
