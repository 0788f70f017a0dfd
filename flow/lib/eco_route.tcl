# OPENING A ROUND
# Opens FROM's database for the round STAGE with the functional constraints and
# FROM's extracted wires, reports its slack and limits, and records each cell's
# master and location in the caller's array BEFORE_NAME.
proc eco_open {from stage before_name} {
    upvar 1 $before_name before
    global func_sdc scan_enable_port scan_in_port signal_layers clock_layers eco_dont_use corners build_dir report_dir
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
}

# LEGALIZE AND REROUTE AFTER AN ECO'S EDITS
# Called inside an incremental global route (global_route -start_incremental
# before the first edit). BEFORE_NAME names the caller's array of each cell's
# master and location before the edits.
#
# Cells that the edits leave as they were are locked, so that legalization
# moves only what they add or resize. A resized cell locked in place overlapped
# its neighbour and left li1 shorts that the router could not clear.
proc eco_legalize_and_route {stage before_name} {
    upvar 1 $before_name before
    global tie_master report_dir
    set block [ord::get_db_block]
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
    set listed $report_dir/${stage}_reroute_nets.txt
    if {[file exists $listed]} {
        set file [open $listed]
        foreach name [lsort -unique [split [string trim [read $file]] \n]] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "$listed names $name, which is not a net of this round"
            }
            dict set changed $name $net
            report_line $stage "reroute_listed_net $name"
        }
        close $file
    }
    foreach net [dict values $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    report_line $stage "changed_cells [llength $touched] rerouted_nets [dict size $changed]"
    global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/${stage}_congestion.rpt
    eco_detailed_route $stage
    mark $stage detailed_route

    # ANTENNAS
    for {set round 1} {$round <= 3} {incr round} {
        if {[check_antennas -report_file $report_dir/${stage}_antenna.txt] == 0} break
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
        check_placement -verbose
        eco_detailed_route $stage
        mark $stage "detailed_route_antenna_$round"
    }
    set drc_file [open $report_dir/${stage}_drc.rpt]
    report_line $stage "drc_violations [regexp -all {violation type} [read $drc_file]]"
    close $drc_file
    report_line $stage "antenna_violations [check_antennas -report_file $report_dir/${stage}_antenna.txt]"
}

# DETAILED ROUTE OF A ROUND
# A net that keeps its wires and is ripped up in a routing worker can be left
# with no access point at one of its pins, and the router stops (DRT-1231, run
# r23: the reset net of u_correlator.lead[5] in the first round). The net of
# each pin named so is added to the round's reroute list and the stage fails.
# make then runs the round again in a new process, where the nets of that list
# lose all their wires before the route. A retry in the same process kept the
# stopped route's 7,208 violations through all 64 iterations.
proc eco_detailed_route {stage} {
    global report_dir
    set block [ord::get_db_block]
    set log $report_dir/${stage}_detailed_route.log
    set route [list detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
    if {![catch {tee -file $log $route} message]} {
        return
    }
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$message ne "DRT-1231" || ![llength $pins]} {
        error "detailed route of $stage: $message"
    }
    set list [open $report_dir/${stage}_reroute_nets.txt a]
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "detailed route of $stage: no instance for $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts $list [$net getName]
        puts "detailed route of $stage: $pin has no access point, net [$net getName] is listed for a whole reroute"
    }
    close $list
    error "detailed route of $stage: DRT-1231, run the round again"
}
