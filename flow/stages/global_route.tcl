source flow/lib/stage.tcl
source flow/lib/report.tcl
load_stage 6_cts
# Port budgets count from the built tree, as in the tree stage.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
setup_global_route

# CLOCK TRUNK
# The trunk stays on the default rule. With double width and spacing on the
# top three levels of each tree (30 nets), the global-route cells over the
# north banks' pin rows overflowed.

# GLOBAL ROUTE
set_placement_padding -masters $tie_master -left 1 -right 1
global_route -congestion_iterations 50 -resistance_aware -congestion_report_file $report_dir/7_route_congestion.rpt -verbose
report_line 7_global "global_route_overflow 0"
mark 7_global global_route
estimate_parasitics -global_routing
report_slack 7_global

# REPAIR AFTER GLOBAL ROUTE
# Long nets load weak drivers beyond what placement estimated, so the design
# rules and hold are repaired on global-route parasitics, ahead of the antenna
# diodes. Only legalization runs inside the incremental global route: repair
# there, or after repair_antennas, stopped with EST-0104.
estimate_parasitics -global_routing
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
global_route -start_incremental -resistance_aware
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/7_route_congestion_repair.rpt
mark 7_global repair_design

# ANTENNAS
# The SRAM LEF copies give each input a gate area, so their nets are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
mark 7_global repair_antennas

# TIMING AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
report_slack 7_global
report_paths 7_global

# READY FOR DETAILED ROUTE
# global_route stops on overflow, so only a clean global route gets here. The
# detailed router also waits for setup within 0.1 ns of closure at both
# corners. Hold may miss by up to 0.2 ns, which the ECO stage repairs on the
# extracted wires: the antenna diodes move it after the last repair.
foreach corner $corners {
    if {[sta::worst_slack -max -corner $corner] < -0.1 || [sta::worst_slack -min -corner $corner] < -0.2} {
        error "timing at $corner is too far from closure for detailed routing"
    }
}
save_stage 7_global

