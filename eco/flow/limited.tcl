source flow/lib/stage.tcl
source flow/lib/report.tcl

# The metal-only change of STATUS[10] limited, on the base's last database
# before fill. Spares are rewired by the plan, the changed nets are routed again
# and antennas are repaired with jumpers only. No cell is added, removed, moved
# or resized, which the stage checks before it writes its database.
set stage 10_eco
set eco_incremental 1
source eco/flow/apply_plan.tcl

# ROUTING
# Changed nets lose their wires and are routed again on met1 to met4. A spare's
# tie net loses the pins that the plan took from it, so it is routed again too.
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
report_line $stage "spares_used [dict size $spares_used] changed_nets [dict size $changed] new_nets [expr {[llength [$block getNets]] - $nets_before}]"
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/${stage}_congestion.rpt
detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
mark $stage detailed_route

# ANTENNAS
# Jumpers only, since a diode would be a new cell.
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $report_dir/${stage}_antenna.txt] == 0} break
    repair_antennas -jumper_only
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    mark $stage "detailed_route_antenna_$round"
}
set drc_file [open $report_dir/${stage}_drc.rpt]
report_line $stage "drc_violations [regexp -all {violation type} [read $drc_file]]"
close $drc_file
report_line $stage "antenna_violations [check_antennas -report_file $report_dir/${stage}_antenna.txt]"

# PATCHED NETS
# Routed length per layer of each net that the plan changed
source scripts/wire_lengths.tcl
foreach name [lsort [dict keys $changed]] {
    set lengths [wire_lengths [$block findNet $name]]
    report_line $stage "patched_net $name [join [lmap {layer length} $lengths {format "%s %.1f" $layer [micron $length]}]]"
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "routing changed or added $name"
    }
}
save_stage $stage
