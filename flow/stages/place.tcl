source flow/lib/stage.tcl
source flow/lib/netlist.tcl
load_stage 4_scan
read_sdc $func_sdc

# The flow leaves the scan ports free, so that their nets are buffered and shift
# paths are repaired like any other. Each sign-off mode holds them by case analysis.
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
set_max_fanout $max_fanout [current_design]

# GLOBAL PLACEMENT
# High-fanout nets are buffered first, since the placer's own timing repair
# stalls on nets with thousands of loads.
set_placement_padding -masters $tie_master -left 1 -right 1
repair_design -pre_placement
mark 5_place buffering
global_placement -timing_driven -density $place_density
mark 5_place global_placement

# READ REGISTERS
# Every SRAM read is registered within 100 um of its dout1 pins before it goes
# anywhere. Global placement pulls these registers toward the rotator, up to a
# millimetre from the outer banks, so each is moved in front of its pin, with the
# gates that feed it a row nearer the macro, and legalization settles them. The
# buffers that the placer strung toward the old place go too.
set halo [dbu $macro_halo]
set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set stale {}
foreach master $macro_masters {
    foreach macro [macro_instances $master] {
        set box [$macro getBBox]
        if {[$macro getOrient] eq "MX"} {
            set rows [list [expr {[$box yMin] - $halo - $row}] [expr {[$box yMin] - $halo - 2 * $row}]]
        } else {
            set rows [list [expr {[$box yMax] + $halo}] [expr {[$box yMax] + $halo + $row}]]
        }
        foreach reader [read_registers $macro] {
            lassign $reader pin cells flop
            set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
            foreach cell $cells {
                $cell setLocation $x [lindex $rows 0]
            }
            $flop setLocation $x [lindex $rows 1]
            lappend stale {*}[lmap buffer [buffers_on [$pin getNet]] {$buffer getName}]
        }
    }
}
if {[llength $stale]} {
    remove_buffers {*}[lsort -unique $stale]
}

# SCAN CHAINS
source flow/stages/stitch.tcl
mark 5_place scan_chains

# REPAIR AND LEGALIZATION
# Synthesis leaves one tie cell for each constant. Every load gets its own here,
# beside it, before the rest of the repair.
repair_tie_fanout $tie_master/HI
repair_tie_fanout $tie_master/LO

# SPARES
# After the tie repair, so that each group keeps its one tie cell
source flow/stages/spares.tcl
mark 5_place spares
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
mark 5_place repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
mark 5_place detailed_placement

# CHECKS
set_case_analysis 0 [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
estimate_parasitics -placement
set problems {}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report_dir/5_place_check_setup_all.txt

# Spare flops are unclocked by design, so their clock pins are taken out of the
# unclocked list. Any other pin in it still fails the stage.
set file [open $report_dir/5_place_check_setup_all.txt]
set lines [split [string trimright [read $file] \n] \n]
close $file
set spare_pins [lsearch -all -inline -glob $lines "  $spare_prefix*/CLK"]
set kept [lsearch -all -inline -not -glob $lines "  $spare_prefix*/CLK"]
set kept [lsearch -all -inline -not -exact $kept "Warning: There are [llength $spare_pins] unclocked register/latch pins."]
set file [open $report_dir/5_place_check_setup.txt w]
puts -nonewline $file [join [lmap line $kept {string cat $line \n}] ""]
close $file
report_line 5_place "unclocked_spare_flops [llength $spare_pins]"
if {[file size $report_dir/5_place_check_setup.txt]} {
    lappend problems "check_setup reports problems, see $report_dir/5_place_check_setup.txt"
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
report_line 5_place [format "worst_setup_slack_ns %.3f tns_ns %.3f" \
    [sta::worst_slack -max -corner $setup_corner] [sta::total_negative_slack -max -corner $setup_corner]]
report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 3 > $report_dir/5_place_paths.txt
report_checks -path_delay max -scenes $setup_corner -group_path_count 200 -sort_by_slack -format end \
    > $report_dir/5_place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_place_drv.txt

# READ REGISTER DISTANCE
set farthest {0 {}}
foreach master $macro_masters {
    foreach macro [macro_instances $master] {
        foreach reader [read_registers $macro] {
            lassign $reader pin cells flop
            set pin_box [$pin getBBox]
            set flop_box [$flop getBBox]
            set distance [micron [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$flop_box xMin] - [$flop_box xMax]) / 2) \
                + abs(([$pin_box yMin] + [$pin_box yMax] - [$flop_box yMin] - [$flop_box yMax]) / 2)}]]
            if {$distance > [lindex $farthest 0]} {
                set farthest [list $distance "[$macro getName]/[[$pin getMTerm] getName] [$flop getName]"]
            }
        }
    }
}
report_line 5_place [format "read_register_distance_um %.1f %s" {*}$farthest]

# UTILIZATION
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
report_line 5_place [format "placed_cells %d cell_area_um2 %.0f utilization %.4f" $cells $cell_area \
    [expr {($cell_area + $macro_area) / ([micron [$core dx]] * [micron [$core dy]])}]]

save_stage 5_place
