# LONG NETS ROUND A MACRO
# repair_design buffers a net on its Steiner estimate, which runs straight over a
# macro. A net that the router takes round the macro keeps its slew miss on the
# extracted wire, and the repair leaves it: in run r12 an address net of
# accumulation bank 0 was routed 887 um (536 um of it on met1) for 526 um of
# Steiner length and reached 1.091 ns at ss, and a net beside bank 2 went round
# it for 1,647 um and reached 1.054 ns. Such a net's driving buffer is sized up
# on the extracted wire; where the largest buffer still misses, a repeater goes
# halfway along the routed wire and the next round sizes it on its own wire.

# Buffer and inverter ladders that a driver may climb, weakest first
set long_net_ladders {
    buf {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
         sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
    inv {sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8
         sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16}
}
set long_net_repeater sky130_fd_sc_hd__buf_12

# Worst slew at NET's input pins, on the parasitics that are loaded
proc net_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Signal nets whose worst input slew exceeds TARGET in ns, with their driver.
# Clock nets are the tree's and are left to it.
proc slew_violating_nets {target} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        if {[regexp {clkinv|clkbuf_16|dlclkp} [[[$driver getInst] getMaster] getName]]} continue
        if {[net_load_slew $net] > $target} {
            lappend found [list $net $driver]
        }
    }
    return $found
}

# The routed wire of NET as a graph over its points in dbu, keyed "x,y": a via
# joins two layers at one point, so each point is one node. Fills PINS_NAME
# with each iterm's points on its pin shapes and returns the wire's length.
#
# The detailed router writes each segment as a path of its own. A segment may
# end on the middle of another, or on a pin shape that the next segment leaves
# from at another point, so each segment is split at the points of its layer
# that it passes, and the points on one pin shape are joined.
proc wire_graph {net adjacent_name pins_name} {
    upvar 1 $adjacent_name adjacent $pins_name pins
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set segments {}
    set layers {}
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set node "$x,$y"
            set layer [[$decoder getLayer] getName]
            set adjacent($node) {}
            dict set layers $node $layer 1
            if {$last ne "" && $last ne $node} {
                lappend segments [list $last $node $layer]
            }
            set last $node
        } elseif {($op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA) && $last ne ""} {
            dict set layers $last [[$decoder getLayer] getName] 1
        }
    }

    # Points by layer and track
    foreach node [dict keys $layers] {
        lassign [split $node ,] x y
        foreach layer [dict keys [dict get $layers $node]] {
            lappend row($layer,$y) $x
            lappend column($layer,$x) $y
        }
    }

    # Segments split at the points they pass
    set edges {}
    foreach segment $segments {
        lassign $segment from to layer
        lassign [split $from ,] from_x from_y
        lassign [split $to ,] to_x to_y
        set stops [list $from $to]
        if {$from_y == $to_y} {
            set stops [lmap x [lsort -integer -unique [list $from_x $to_x {*}$row($layer,$from_y)]] {
                expr {$x >= min($from_x, $to_x) && $x <= max($from_x, $to_x) ? "$x,$from_y" : [continue]}
            }]
        } elseif {$from_x == $to_x} {
            set stops [lmap y [lsort -integer -unique [list $from_y $to_y {*}$column($layer,$from_x)]] {
                expr {$y >= min($from_y, $to_y) && $y <= max($from_y, $to_y) ? "$from_x,$y" : [continue]}
            }]
        }
        foreach a [lrange $stops 0 end-1] b [lrange $stops 1 end] {
            lassign [split $a ,] a_x a_y
            lassign [split $b ,] b_x b_y
            dict set edges [list {*}[lsort [list $a $b]] $layer] [expr {abs($b_x - $a_x) + abs($b_y - $a_y)}]
        }
    }
    set length 0
    dict for {edge edge_length} $edges {
        lassign $edge a b
        lappend adjacent($a) $b $edge_length
        lappend adjacent($b) $a $edge_length
        incr length $edge_length
    }

    # Points on one pin shape joined
    foreach iterm [$net getITerms] {
        set pins($iterm) {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            foreach node [dict keys $layers] {
                lassign [split $node ,] x y
                if {[dict exists $layers $node [$layer getName]] && $x >= [$box xMin] && $x <= [$box xMax]
                    && $y >= [$box yMin] && $y <= [$box yMax]} {
                    lappend pins($iterm) $node
                }
            }
        }
        set pins($iterm) [lsort -unique $pins($iterm)]
        foreach a $pins($iterm) {
            foreach b $pins($iterm) {
                if {$a eq $b} continue
                lassign [split $a ,] a_x a_y
                lassign [split $b ,] b_x b_y
                lappend adjacent($a) $b [expr {abs($b_x - $a_x) + abs($b_y - $a_y)}]
            }
        }
    }
    return $length
}

proc nearest_node {nodes x y} {
    set best ""
    set distance 0
    foreach node $nodes {
        lassign [split $node ,] node_x node_y
        set d [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $node
            set distance $d
        }
    }
    return $best
}

proc iterm_dbu {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# The point halfway along the routed wire from DRIVER to the load farthest
# along it, in dbu, with the routed lengths to that load and in total in um.
# Returns {} where there is none, with the reason in REASON_NAME.
proc route_midpoint {net driver reason_name} {
    upvar 1 $reason_name reason
    array set adjacent {}
    set total [wire_graph $net adjacent pins]
    set nodes [array names adjacent]
    if {![llength $nodes]} {
        set reason "routed wire has no points"
        return {}
    }
    # A pin is taken at its point on the wire nearest its centre, or at the
    # wire's nearest point where the wire does not land on it.
    set start [nearest_node [expr {[llength $pins($driver)] ? $pins($driver) : $nodes}] {*}[iterm_dbu $driver]]
    # Shortest routed distances from the driver; a wire graph has a few hundred points.
    set distance($start) 0
    set previous($start) ""
    set open [list $start]
    while {[llength $open]} {
        set open [lsort -command [list apply {{d a b} {
            expr {[dict get $d $a] < [dict get $d $b] ? -1 : [dict get $d $a] > [dict get $d $b] ? 1 : 0}
        }} [array get distance]] $open]
        set node [lindex $open 0]
        set open [lrange $open 1 end]
        foreach {next length} $adjacent($node) {
            set through [expr {$distance($node) + $length}]
            if {![info exists distance($next)] || $through < $distance($next)} {
                if {![info exists distance($next)]} {
                    lappend open $next
                }
                set distance($next) $through
                set previous($next) $node
            }
        }
    }
    set loads 0
    set farthest ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set node [nearest_node [expr {[llength $pins($iterm)] ? $pins($iterm) : $nodes}] {*}[iterm_dbu $iterm]]
        if {[info exists distance($node)] && ($farthest eq "" || $distance($node) > $distance($farthest))} {
            set farthest $node
        }
    }
    if {!$loads} {
        set reason "no load pins"
        return {}
    }
    if {$farthest eq ""} {
        set reason [format "none of %d loads on the driver's part of the routed wire, %d of %d points" \
            $loads [array size distance] [llength $nodes]]
        return {}
    }
    if {$distance($farthest) == 0} {
        set reason "loads at the driver's point of the routed wire"
        return {}
    }
    set half [expr {$distance($farthest) / 2.0}]
    set node $farthest
    while {$previous($node) ne "" && $distance($previous($node)) > $half} {
        set node $previous($node)
    }
    set from $previous($node)
    lassign [split $from ,] from_x from_y
    lassign [split $node ,] to_x to_y
    set part [expr {($half - $distance($from)) / double($distance($node) - $distance($from))}]
    return [list [expr {round($from_x + $part * ($to_x - $from_x))}] [expr {round($from_y + $part * ($to_y - $from_y))}] \
        [micron $distance($farthest)] [micron $total]]
}

# Sizes up the driving buffer of each signal net whose worst input slew on the
# extracted wire exceeds TARGET ns; where the largest buffer still misses, puts
# a repeater halfway along the routed wire and gives the driver back its cell.
# Reports each net to STAGE's report.
proc repair_long_nets {stage target} {
    global long_net_ladders long_net_repeater
    set sized 0
    set repeaters 0
    set left 0
    # Repeaters are numbered on from an earlier round's, since names must stay unique.
    set ::long_net_count 0
    foreach cell [[ord::get_db_block] getInsts] {
        if {[regexp {^long_net_(\d+)_} [$cell getName] -> index]} {
            set ::long_net_count [expr {max($::long_net_count, $index)}]
        }
    }
    foreach pair [slew_violating_nets $target] {
        lassign $pair net driver
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set before [net_load_slew $net]
        set ladder {}
        if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_(\d+)$} $master -> clk family]} {
            set ladder [dict get $long_net_ladders $family]
        }
        set fixed 0
        foreach candidate $ladder {
            if {[regexp {_(\d+)$} $candidate -> size] && [regexp {_(\d+)$} $master -> own] && $size <= $own} continue
            replace_cell [sta::find_instance [$inst getName]] $candidate
            if {[net_load_slew $net] <= $target} {
                set fixed 1
                break
            }
        }
        if {$fixed} {
            incr sized
            report_line $stage [format "long_net %s driver %s %s to %s slew %.3f to %.3f" \
                [$net getName] [$inst getName] $master [[$inst getMaster] getName] $before [net_load_slew $net]]
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            replace_cell [sta::find_instance [$inst getName]] $master
        }
        set middle [route_midpoint $net $driver reason]
        if {![llength $middle]} {
            incr left
            report_line $stage [format "long_net %s driver %s %s slew %.3f left: %s" [$net getName] [$inst getName] $master $before $reason]
            continue
        }
        lassign $middle x y reach total
        # insert_buffer appends a number to the name that it is given.
        set name [format "long_net_%d_" [incr ::long_net_count]]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $long_net_repeater \
            -location [list [micron $x] [micron $y]] -buffer_name $name -net_name ${name}out
        incr repeaters
        report_line $stage [format "long_net %s driver %s %s slew %.3f routed %.0f um to its farthest load, %.0f um in all: repeater %s at %.1f %.1f" \
            [$net getName] [$inst getName] $master $before $reach $total $name [micron $x] [micron $y]]
    }
    report_line $stage "long_nets sized $sized repeaters $repeaters left $left"
}
