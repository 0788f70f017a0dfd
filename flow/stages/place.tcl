source flow/lib/stage.tcl
source flow/lib/scan.tcl
load_stage 4_scan
read_sdc $func_sdc

# The flow leaves scan_en free, so that its net is buffered and shift paths are
# repaired like any other. Each sign-off mode holds it by case analysis.
unset_case_analysis [get_ports $scan_enable_port]
set_max_fanout $max_fanout [current_design]

# GLOBAL PLACEMENT
# High-fanout nets are buffered first, since the placer's own timing repair
# stalls on nets with thousands of loads.
set_placement_padding -masters $tie_master -left 1 -right 1
repair_design -pre_placement
mark place buffering
global_placement -timing_driven -density $place_density
mark place global_placement

# SCAN CHAINS
source flow/stages/stitch.tcl
mark place scan_chains

# REPAIR AND LEGALIZATION
buffer_ports
estimate_parasitics -placement
repair_design
mark place repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
mark place detailed_placement

# CHECKS
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
set problems {}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report_dir/place_check_setup.txt
if {[file size $report_dir/place_check_setup.txt]} {
    lappend problems "check_setup reports problems, see $report_dir/place_check_setup.txt"
}
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    lappend problems "supply pins left open: [lrange $open_supplies 0 9]"
}
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        lappend problems "$net grid: $message"
    }
}
if {[llength $problems]} {
    write_db $build_dir/5_place.failed.odb
    error [join $problems "\n"]
}

# TIMING AT THE SETUP CORNER
report_line place [format "worst_setup_slack_ns %.3f tns_ns %.3f" \
    [sta::worst_slack -max -corner $setup_corner] [sta::total_negative_slack -max -corner $setup_corner]]
report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 3 > $report_dir/place_paths.txt
report_checks -path_delay max -scenes $setup_corner -group_path_count 200 -format end \
    > $report_dir/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.txt

set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set core [[ord::get_db_block] getCoreArea]
set macro_area [[odb::dbDoubleProperty_find [ord::get_db_block] macro_area] getValue]
report_line place [format "placed_cells %d cell_area_um2 %.0f utilization %.4f" $cells $cell_area \
    [expr {($cell_area + $macro_area) / ([micron [$core dx]] * [micron [$core dy]])}]]

save_stage 5_place
