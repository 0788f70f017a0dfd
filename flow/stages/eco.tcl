source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/long_nets.tcl
source flow/trk/clock.tcl
source flow/trk/eco.tcl
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
load_stage $from
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# A net that the repair creates has no extracted wire in this round, so the
# repair sizes its buffer for the pins alone. The smallest buffers are kept out:
# in the first clean run, clkbuf_1 repeaters from the second round drove up to
# 500 um and reached 2.7 ns of slew at an SRAM address pin.
set_dont_use $eco_dont_use

# EXTRACTED WIRES
# A net that the repair creates has no extracted wire until the next round
# extracts it. A placement estimate under the SPEF stops repair_design
# (EST-0104), so the second round is the one that sizes the first's repeaters.
foreach corner $corners {
    read_spef -corner $corner $build_dir/${stage}_routed_$corner.spef
}
report_slack $stage
report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_drv_before.txt
foreach cell [$block getInsts] {
    set before([$cell getName]) [list [[$cell getMaster] getName] {*}[$cell getLocation]]
}

# INCREMENTAL ROUTE
# The incremental global route takes only nets that change after it starts,
# so it starts before the first edit. A net that an earlier round left without
# wires moves to a new net: reconnecting a pin to the same net left 22 such
# nets unrouted (run r08).
global_route -start_incremental -resistance_aware
set unrouted 0
set bare [lmap net [$block getNets] {
    expr {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] ? [continue] : $net}
}]
foreach net $bare {
    set fresh [odb::dbNet_create $block [$net getName]_eco]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    incr unrouted
}
report_line $stage "unrouted_nets_found $unrouted"

# CLOCK BALANCE
# The tree stage balanced the branches on global-route parasitics. Each of the
# two rounds pads a branch that the extracted wires leave early of the latest
# sink by three quarters of a step or more, on that round's extracted wires.
# The second round trims what the first round's rerouting moved: the global
# route had put some long node nets on met1 where met3 was full, and a net
# that a pad touched was routed again on met3 and got up to 0.4 ns faster
# (trials on r12's routed database: skew 0.643 ns after the first round, 0.578
# after the second). There are two rounds, fixed; in run r09 a third round,
# run by hand, widened the ungated branch.
if {$stage in $eco_clock_stages} {
    array unset nodes
    set port_net [[$block findBTerm pix_clk] getNet]
    set target [latest_sink $port_net nodes]
    # Pads are numbered on from the tree stage's, since names must stay unique.
    set ::clock_pad_count 0
    foreach cell [$block getInsts] {
        if {[regexp {^clkpad_(\d+)$} [$cell getName] -> index]} {
            set ::clock_pad_count [expr {max($::clock_pad_count, $index)}]
        }
    }
    set first_pad $::clock_pad_count
    foreach port $clock_ports {
        array unset nodes
        set root [[$block findBTerm $port] getNet]
        latest_sink $root nodes
        pad_branches $root $target $eco_pad_step $clock_pad_master nodes
    }
    report_line $stage [format "latency_target_ns %.3f pad_buffers %d" $target [expr {$::clock_pad_count - $first_pad}]]
}

# REPAIR
# Cells that the repair leaves as they were are locked, so that legalization
# moves only what it adds or resizes. A resized cell locked in place overlapped
# its neighbour and left li1 shorts that the router could not clear.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_long_nets $stage $eco_long_net_slew
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
mark $stage repair

# CHANGED NETS
# A net whose cells were added, resized or moved loses its wires, so that the
# incremental route takes it again. So do the nets of the cells beside them,
# to give the router room for the new pins.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    lappend touched $inst
}
set bucket [dbu 20.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend cells([expr {$x / $bucket}],[expr {$y / $bucket}]) $inst
}
set reach [dbu 3.0]
set neighbours {}
foreach inst $touched {
    set box [$inst getBBox]
    lassign [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                  [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]] left bottom right top
    for {set column [expr {$left / $bucket - 1}]} {$column <= $right / $bucket} {incr column} {
        for {set row [expr {$bottom / $bucket - 1}]} {$row <= $top / $bucket} {incr row} {
            if {![info exists cells($column,$row)]} continue
            foreach other $cells($column,$row) {
                set near [$other getBBox]
                if {[$near xMax] >= $left && [$near xMin] <= $right && [$near yMax] >= $bottom && [$near yMin] <= $top} {
                    lappend neighbours $other
                }
            }
        }
    }
}
# A neighbour's clock net keeps its wires: rerouted, a long clock net changed
# its delay by up to 0.27 ns after the tree was balanced on its old wires (run
# r12, a north-row node net that moved from met1 to met3).
set changed {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach inst $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
report_line $stage "changed_cells [llength $touched] rerouted_nets [dict size $changed]"
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/${stage}_congestion.rpt
detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
mark $stage detailed_route

# ANTENNAS
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $report_dir/${stage}_antenna.txt] == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    mark $stage "detailed_route_antenna_$round"
}
set drc_file [open $report_dir/${stage}_drc.rpt]
report_line $stage "drc_violations [regexp -all {violation type} [read $drc_file]]"
close $drc_file
report_line $stage "antenna_violations [check_antennas -report_file $report_dir/${stage}_antenna.txt]"
save_stage $stage
