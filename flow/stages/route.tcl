source flow/lib/stage.tcl
source flow/lib/report.tcl
load_stage 7_global
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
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
