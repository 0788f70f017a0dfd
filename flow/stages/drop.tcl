source flow/lib/stage.tcl
load_stage 5_place
read_sdc $func_sdc

# Inputs toggle at a fifth of the clock rate until the workload's activity is
# read, and each SRAM adds the 5 mW that the limits allow it. The grid is fed only
# at its met5 pins on the west and east edges.
estimate_parasitics -placement
set_power_activity -input -activity 0.2
report_power -scene $setup_corner > $report_dir/drop_power.txt
foreach master $macro_masters {
    foreach inst [macro_instances $master] {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.005 -corner $setup_corner
    }
}
foreach net [list $power_net $ground_net] {
    analyze_power_grid -net $net -corner $setup_corner -voltage_file $report_dir/drop_$net.csv
}
