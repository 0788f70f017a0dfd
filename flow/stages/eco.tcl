source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/trk/eco.tcl
load_stage 7_route
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# EXTRACTED WIRES
read_spef $build_dir/8_eco_routed.spef
report_slack 8_eco
report_check_types -max_slew -max_capacitance -violators > $report_dir/8_eco_drv_before.txt

# REPAIR
# Cells that exist now are locked, so that legalization moves only what the
# repair adds or resizes.
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [info exists before([$inst getName])]} {
        $inst setPlacementStatus PLACED
    }
}
mark 8_eco repair

# CHANGED NETS
# A net whose cells were added, resized or moved loses its wires, so that the
# incremental route takes it again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
report_line 8_eco "changed_nets [dict size $changed]"
global_route -end_incremental -congestion_report_file $report_dir/8_eco_congestion.rpt
detailed_route -output_drc $report_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
mark 8_eco detailed_route

# ANTENNAS
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $report_dir/8_eco_antenna.txt] == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $report_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
    mark 8_eco "detailed_route_antenna_$round"
}
set drc_file [open $report_dir/8_eco_drc.rpt]
report_line 8_eco "drc_violations [regexp -all {violation type} [read $drc_file]]"
close $drc_file
report_line 8_eco "antenna_violations [check_antennas -report_file $report_dir/8_eco_antenna.txt]"
save_stage 8_eco
