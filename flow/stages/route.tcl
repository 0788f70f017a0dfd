source flow/lib/stage.tcl
source flow/lib/report.tcl
load_stage 6_cts
# Port budgets count from the built tree, as in the tree stage.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
source $platform_dir/make_tracks.tcl

# ROUTING LAYERS
# met1 gives up most, to leave room at the cell pins. met2 and met4 stay low:
# at 0.35 and 0.1 the global-route cells over the north banks' pin rows kept
# no vertical track and overflowed.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.0

# CLOCK TRUNK
# The trunk stays on the default rule. With double width and spacing on the
# top three levels of each tree (30 nets), the global-route cells over the
# north banks' pin rows overflowed.

# GLOBAL ROUTE
set_placement_padding -masters $tie_master -left 1 -right 1
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_route_congestion.rpt -verbose
report_line 7_route "global_route_overflow 0"
mark 7_route global_route
estimate_parasitics -global_routing
report_slack 7_route

# REPAIR AFTER GLOBAL ROUTE
# Long nets load weak drivers beyond what placement estimated, so the design
# rules and hold are repaired on global-route parasitics, ahead of the antenna
# diodes. Only legalization runs inside the incremental global route: repair
# there, or after repair_antennas, stopped with EST-0104.
estimate_parasitics -global_routing
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_route_congestion_repair.rpt
mark 7_route repair_design

# ANTENNAS
# The SRAM LEF copies give each input a gate area, so their nets are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
mark 7_route repair_antennas

# TIMING AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
report_slack 7_route
write_db $build_dir/7_route_global.odb

# DETAILED ROUTE
# global_route stops on overflow, so only a clean global route gets here. The
# detailed router also waits for timing within 0.1 ns of closure at both corners.
foreach corner $corners {
    if {[sta::worst_slack -max -corner $corner] < -0.1 || [sta::worst_slack -min -corner $corner] < -0.1} {
        error "timing at $corner is too far from closure for detailed routing"
    }
}
detailed_route -output_drc $report_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1
mark 7_route detailed_route
set drc_file [open $report_dir/7_route_drc.rpt]
report_line 7_route "drc_violations [regexp -all {violation type} [read $drc_file]]"
close $drc_file

# ANTENNAS AFTER DETAILED ROUTE
# Each round repairs what the routed wires break and routes the diodes in.
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $report_dir/7_route_antenna.txt] == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $report_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1
    mark 7_route "detailed_route_antenna_$round"
}
set drc_file [open $report_dir/7_route_drc.rpt]
report_line 7_route "drc_violations_after_antennas [regexp -all {violation type} [read $drc_file]]"
close $drc_file
report_line 7_route "antenna_violations [check_antennas -report_file $report_dir/7_route_antenna.txt]"

# REPORTS
set_case_analysis 0 [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
save_stage 7_route
