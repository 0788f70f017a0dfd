proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

# The clock gate or port above a sink, through the tree's buffers. A gate's
# clones (u_cell_1 and so on) report as its u_cell.
proc sink_domain {iterm} {
    set net [$iterm getNet]
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            return [regsub {(\.u_cell)_[1-9][0-9]*$} [$inst getName] {\1}]
        }
        set net [[input_iterm $inst] getNet]
    }
    return [$net getName]
}

# Late arrival range at ss of the flop and SRAM clock pins under each gate
proc report_clock_sinks {name} {
    global report_dir
    sta::find_timing
    set file [open $report_dir/${name}_clock_sinks.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
        # Spare flops are unclocked, with their clock pins on a tie net.
        if {[string match "$::spare_prefix*" [$inst getName]]} continue
        set block_cell [[$inst getMaster] isBlock]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {CLK clk0 clk1}} continue
            set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
            if {$arrival eq ""} continue
            if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
                puts $file [format "gate %s %.3f" [$iterm getName] $arrival]
                continue
            }
            set domain [sink_domain $iterm]
            if {$block_cell} { append domain " sram" }
            if {![info exists low($domain)]} {
                set low($domain) $arrival
                set high($domain) $arrival
                set count($domain) 0
            }
            incr count($domain)
            set low($domain) [expr {min($low($domain), $arrival)}]
            set high($domain) [expr {max($high($domain), $arrival)}]
        }
    }
    foreach domain [lsort [array names low]] {
        puts $file [format "%-24s sinks %5d late_arrival_ns %.3f .. %.3f" $domain $count($domain) $low($domain) $high($domain)]
    }
    close $file
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A node of a clock tree is a buffer or a clock gate: its clock input and its output
proc clock_node_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
        return [$inst findITerm CLK]
    }
    if {[string match *clkbuf* $master] || [string match *clkdlybuf* $master] || [string match *clkinv* $master]} {
        return [input_iterm $inst]
    }
    return ""
}

# Puts MASTER in front of the loads LOADS of their net, at X Y (um), and returns the instance
proc insert_clock_buffer {loads master name x y} {
    set block [ord::get_db_block]
    set upstream [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        $iterm connect [expr {[$iterm isOutputSignal] ? $net : $upstream}]
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Centre of an instance or a port, in um
proc centre_of {object} {
    set box [$object getBBox]
    return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Late arrival at ss of a pin, in ns
proc pin_arrival {iterm} {
    set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at [$iterm getName]"
    }
    return $arrival
}

# Latest arrival among the sinks below NET, and the node inputs on it with theirs.
# Fills the array named by NODES with input iterm -> latest sink arrival below it.
proc latest_sink {net nodes_name} {
    upvar 1 $nodes_name nodes
    set latest -1.0
    if {$net eq "NULL"} {
        return $latest
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[clock_node_input $inst] eq $load} {
            set below [latest_sink [[output_iterm $inst] getNet] nodes]
            set nodes($load) $below
        } elseif {[[$load getMTerm] getName] in {CLK clk0 clk1}} {
            set below [pin_arrival $load]
        } else {
            continue
        }
        set latest [expr {max($latest, $below)}]
    }
    return $latest
}

proc is_gate_cell {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

# Whether a clock gate lies on or below the node input LOAD
proc gated_below {load} {
    set inst [$load getInst]
    if {[is_gate_cell $inst]} {
        return 1
    }
    if {[clock_node_input $inst] ne $load} {
        return 0
    }
    foreach next [[[output_iterm $inst] getNet] getITerms] {
        if {[$next isInputSignal] && [gated_below $next]} {
            return 1
        }
    }
    return 0
}

# Delays each branch below NET whose latest sink is early of TARGET, with a
# chain of pads in front of the branch's node (pad_chain). A branch takes its
# delay as high in the tree as all its sinks allow, so that the pads are
# shared, except that no pad goes above a clock gate: a gate's pads go on its
# output, so that they stop with the gate's sinks while tracking is paused.
proc pad_branches {net target nodes_name {already 0.0} {tolerance 0.0}} {
    upvar 1 $nodes_name nodes
    set added 0
    if {$net eq "NULL"} {
        return $added
    }
    foreach load [$net getITerms] {
        if {![info exists nodes($load)]} continue
        set inst [$load getInst]
        set delay $already
        set gate [is_gate_cell $inst]
        set chain {}
        lassign [centre_of $inst] x y
        if {$gate} {
            set output [[$inst findITerm GCLK] getNet]
            set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set chain [pad_chain [expr {$target - $nodes($load) - $already}] $tolerance [loads_capacitance $loads $x $y]]
        } elseif {![gated_below $load]} {
            set chain [pad_chain [expr {$target - $nodes($load) - $already}] $tolerance [loads_capacitance [list $load] $x $y]]
        }
        if {[llength $chain]} {
            if {$gate} {
                foreach master [lreverse $chain] {
                    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
                    set name [format "clkpad_%d" [incr ::clock_pad_count]]
                    set buffer [insert_clock_buffer $loads $master $name $x $y]
                    set output [[output_iterm $buffer] getNet]
                }
            } else {
                set pin $load
                foreach master $chain {
                    set name [format "clkpad_%d" [incr ::clock_pad_count]]
                    set buffer [insert_clock_buffer [list $pin] $master $name $x $y]
                    set pin [input_iterm $buffer]
                }
            }
            set delay [expr {$already + [chain_delay $chain]}]
            incr added [llength $chain]
            if {$gate} {
                incr added [pad_branches $output $target nodes $delay $tolerance]
                continue
            }
        }
        incr added [pad_branches [[output_iterm $inst] getNet] $target nodes $delay $tolerance]
    }
    return $added
}

# Pads for a delay of GAP ns into a load of LOAD pF. Above clock_pad_direct_load
# the first pad, which drives the branch, is the smallest clock buffer for the
# load, else a delay cell. The rest are delay cells, longest first, each taken
# while its nominal delay fits what is left with TOLERANCE to spare.
proc pad_chain {gap tolerance load} {
    set chain {}
    set left $gap
    if {$load > $::clock_pad_direct_load} {
        foreach {master limit} $::clock_pad_drivers {
            if {$load <= $limit} break
        }
        if {[dict get $::clock_pad_delays $master] > $left + $tolerance} {
            return {}
        }
        lappend chain $master
        set left [expr {$left - [dict get $::clock_pad_delays $master]}]
    }
    while {1} {
        set found ""
        foreach master $::clock_pad_cells {
            if {[dict get $::clock_pad_delays $master] <= $left + $tolerance} {
                set found $master
                break
            }
        }
        if {$found eq ""} break
        lappend chain $found
        set left [expr {$left - [dict get $::clock_pad_delays $found]}]
    }
    return $chain
}

proc chain_delay {chain} {
    return [tcl::mathop::+ 0.0 {*}[lmap master $chain {dict get $::clock_pad_delays $master}]]
}

proc iterm_capacitance {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return [sink_capacitance $iterm]
    }
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![info exists ::pin_capacitance($key)]} {
        set ::pin_capacitance($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $::pin_capacitance($key)
}

# Pins and half-perimeter wire of LOADS driven from X Y, in pF
proc loads_capacitance {loads x y} {
    set points [list [list "" $x $y 0.0]]
    foreach iterm $loads {
        lappend points [list $iterm {*}[iterm_xy $iterm] [iterm_capacitance $iterm]]
    }
    lassign [span $points] width height
    set load [expr {($width + $height) * $::clock_wire_cap}]
    foreach point $points {
        set load [expr {$load + [lindex $point 3]}]
    }
    return $load
}

# The class of a tree cell by what its output NET drives: a gate cell, a pad,
# a leaf that drives flop or SRAM clock pins, or a node. Antenna diodes on a
# node net do not make it a leaf.
proc clock_cell_class {inst output} {
    if {[is_gate_cell $inst]} {
        return gate
    }
    if {[string match clkpad_* [$inst getName]]} {
        return pad
    }
    foreach load [$output getITerms] {
        if {[[$load getMTerm] getName] in {CLK clk0 clk1} && [clock_node_input [$load getInst]] ne $load} {
            return leaf
        }
    }
    return node
}

# SIZING
# Each leaf, node and repeater takes the smallest size of its family whose
# output slew at ss meets the slew plan on the parasitics that are loaded. The
# cells are sized from the sinks up, so each sees its loads' final pins.
proc clock_tree_order {} {
    set order {}
    set block [ord::get_db_block]
    foreach port {pix_clk reg_clk servo_clk} {
        set open [list [[$block findBTerm $port] getNet]]
        while {[llength $open]} {
            set net [lindex $open 0]
            set open [lrange $open 1 end]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[clock_node_input $inst] ne $load} continue
                lappend order $inst
                lappend open [[output_iterm $inst] getNet]
            }
        }
    }
    return $order
}

proc size_clock_tree {stage} {
    set order [lmap inst [clock_tree_order] {
        expr {[regexp {^sky130_fd_sc_hd__clk(buf|inv)_\d+$} [[$inst getMaster] getName]]
              && ![string match clkpad_* [$inst getName]] ? $inst : [continue]}
    }]
    set scene [sta::cmd_scene]
    foreach inst $order {
        set wire([$inst getName]) [expr {1e12 * [[sta::find_net [[output_net $inst] getName]] wire_capacitance $scene max]}]
    }
    set resized 0
    set over 0
    set counts [dict create]
    foreach inst [lreverse $order] {
        regexp {^(sky130_fd_sc_hd__clk(buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family kind size
        set output [output_net $inst]
        set load $wire([$inst getName])
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                set load [expr {$load + [iterm_capacitance $iterm]}]
            }
        }
        set limits [expr {[clock_cell_class $inst $output] eq "leaf" ? $::clock_leaf_loads : $::clock_node_loads}]
        set chosen ""
        foreach candidate [concat $::clock_sizes 16] {
            if {$load <= [dict get $limits $kind$candidate]} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            set chosen 16
            incr over
        }
        if {$chosen != $size} {
            replace_cell [sta::find_instance [$inst getName]] ${family}_$chosen
            incr resized
        }
        dict incr counts clk${kind}_$chosen
    }
    report_line $stage "clock_sizing resized $resized over_plan $over [lsort -stride 2 -index 0 $counts]"
}

# OWN TREE
# Sinks are bisected into leaves and the leaves into groups, each within a load
# bound, and the groups are joined by a binary tree of inverters from the root.
# A point is a list {iterm x y capacitance}, or {node x y capacitance} above the
# leaves. Inversions are counted on the way down, and the last stage above the
# sinks is a buffer or an inverter, whichever gives them the rising clock.

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [centre_of [$iterm getInst]] x y
        return [list $x $y]
    }
    return [list [micron $x] [micron $y]]
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc span {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Estimated load in pF of a net from the centroid of POINTS to them: a Steiner
# length of the larger of the half perimeter and 0.77 sqrt(n A), plus the pins
proc part_load {points} {
    lassign [span $points] width height
    set count [expr {[llength $points] + 1}]
    set length [expr {max($width + $height, 0.77 * sqrt($count * $width * $height))}]
    set load [expr {$length * $::clock_wire_cap}]
    foreach point $points {
        set load [expr {$load + [lindex $point 3]}]
    }
    return $load
}

# Bands of the floorplan between the rows of macros that span most of the core
proc band_of {y} {
    set band 0
    foreach line $::clock_band_lines {
        if {$y > $line} {
            incr band
        }
    }
    return $band
}

proc bands {points} {
    return [lsort -unique -integer [lmap point $points {band_of [lindex $point 2]}]]
}

# Halves of POINTS: at the macro row nearest the median where they lie on both
# sides of one, else at the median of the longer side
proc split_points {points} {
    set present [bands $points]
    if {[llength $present] > 1} {
        set sorted [lsort -real -index 2 $points]
        set median [band_of [lindex $sorted [expr {[llength $sorted] / 2}] 2]]
        set cut [expr {$median == [lindex $present 0] ? [lindex $present 1] : $median}]
        set low {}
        set high {}
        foreach point $points {
            if {[band_of [lindex $point 2]] < $cut} {
                lappend low $point
            } else {
                lappend high $point
            }
        }
        return [list $low $high]
    }
    lassign [span $points] width height
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc leaf_fits {points} {
    lassign [span $points] width height
    return [expr {[llength [bands $points]] == 1 && [llength $points] <= $::clock_leaf_sinks && $width + $height <= $::clock_leaf_span
                  && [part_load $points] <= $::clock_leaf_load}]
}

# Parts of POINTS that pass the test FITS, by bisection
proc partition {points fits} {
    if {[llength $points] <= 1 || [$fits $points]} {
        return [list $points]
    }
    set parts {}
    foreach half [split_points $points] {
        lappend parts {*}[partition $half $fits]
    }
    return $parts
}

proc sink_capacitance {iterm} {
    return [expr {[[[$iterm getInst] getMaster] isBlock] ? 0.007 : 0.002}]
}

proc master_inverts {master} {
    return [string match *clkinv* $master]
}

# Moves a point out of any macro and its halo, to the nearest side
proc clear_of_macros {x y} {
    foreach box $::clock_keepouts {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc new_clock_buffer {master x y} {
    set block [ord::get_db_block]
    lassign [clear_of_macros $x $y] x y
    set name [format "%s_%d" $::tree_prefix [incr ::tree_count]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [output_iterm_any $inst] connect $net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_iterm_any {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} { return $iterm }
    }
}

proc input_iterm_any {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { return $iterm }
    }
}

proc output_net {inst} {
    return [[output_iterm_any $inst] getNet]
}

# Points along the L-shaped route from A to B at the given distances, the
# vertical leg first when FIRST is y
proc route_points {from_x from_y to_x to_y distances first} {
    set points {}
    foreach along $distances {
        if {$first eq "x"} {
            set run [expr {abs($to_x - $from_x)}]
            if {$along <= $run} {
                lappend points [list [expr {$from_x + ($to_x >= $from_x ? $along : -$along)}] $from_y]
            } else {
                lappend points [list $to_x [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $run)}]]
            }
        } else {
            set run [expr {abs($to_y - $from_y)}]
            if {$along <= $run} {
                lappend points [list $from_x [expr {$from_y + ($to_y >= $from_y ? $along : -$along)}]]
            } else {
                lappend points [list [expr {$from_x + ($to_x >= $from_x ? 1 : -1) * ($along - $run)}] $to_y]
            }
        }
    }
    return $points
}

proc inside_macro {x y} {
    foreach box $::clock_keepouts {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
    }
    return 0
}

# Inverters on an edge, one every repeater spacing; with EVEN set, one more
# where needed to bring the inversions from PARITY to an even count
proc edge_repeaters {from_x from_y to_x to_y {even 0} {parity 0}} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set repeaters [expr {max(0, int(ceil($length / $::clock_repeater_spacing)) - 1)}]
    if {$even && ($parity + $repeaters) % 2} {
        incr repeaters
    }
    return $repeaters
}

# Drives the clock input of INST from NET, whose driver sits at FROM_X FROM_Y,
# with inverters every repeater spacing along the L-shaped route that keeps more
# of them clear of the macros. With EVEN set INST takes the rising clock.
# Returns the inversions to INST's input, counting from PARITY on NET.
proc join_edge {net from_x from_y inst parity {even 0}} {
    lassign [$inst getLocation] to_x to_y
    set to_x [micron $to_x]
    set to_y [micron $to_y]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set repeaters [edge_repeaters $from_x $from_y $to_x $to_y $even $parity]
    set distances {}
    for {set index 1} {$index <= $repeaters} {incr index} {
        lappend distances [expr {$length * $index / ($repeaters + 1)}]
    }
    set best {}
    set fewest -1
    foreach first {y x} {
        set points [route_points $from_x $from_y $to_x $to_y $distances $first]
        set blocked 0
        foreach point $points {
            incr blocked [inside_macro {*}$point]
        }
        if {$fewest < 0 || $blocked < $fewest} {
            set best $points
            set fewest $blocked
        }
    }
    foreach point $best {
        set repeater [new_clock_buffer $::clock_inverter {*}$point]
        [input_iterm_any $repeater] connect $net
        set net [output_net $repeater]
        incr parity
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [input_iterm_any $inst]
    }
    $input connect $net
    return $parity
}

proc micron_location {inst} {
    lassign [$inst getLocation] x y
    return [list [micron $x] [micron $y]]
}

# Load in pF of a node at X Y driving PARTS: the endpoint of a part of one,
# else the node that node_point places
proc star_load {x y parts} {
    set load 0.0
    foreach part $parts {
        if {[llength $part] == 1} {
            lassign [lindex $part 0] iterm to_x to_y capacitance
        } else {
            lassign [node_point $part $x $y] to_x to_y
            set capacitance $::clock_inverter_pin
        }
        set load [expr {$load + (abs($to_x - $x) + abs($to_y - $y)) * $::clock_wire_cap + $capacitance}]
    }
    return $load
}

# Parts of POINTS below a node at X Y: the halves, then the widest part split
# again while the node's load and fanout allow
proc top_parts {points x y {limit ""}} {
    if {$limit eq ""} {
        set limit $::clock_top_load
    }
    set parts [split_points $points]
    while {[llength $parts] < $::clock_top_fanout} {
        set widest -1
        set size -1.0
        for {set index 0} {$index < [llength $parts]} {incr index} {
            set part [lindex $parts $index]
            if {[llength $part] < 2} continue
            lassign [span $part] width height
            if {$width + $height > $size} {
                set size [expr {$width + $height}]
                set widest $index
            }
        }
        if {$widest < 0} break
        set trial [lreplace $parts $widest $widest {*}[split_points [lindex $parts $widest]]]
        if {[star_load $x $y $trial] > $limit} break
        set parts $trial
    }
    return $parts
}

# GATE GROUPS
# A regional gate is realized as one gate cell for each sub-region of its
# leaves, so that the trunk carries the distance ahead of the gates and stops
# with them while tracking is paused. The first group keeps the region's own
# cell, and every further cell is a clone on the same enable and test enable.
# Below each gate cell a fanout of inverters reaches its leaf buffers. Ungated
# groups get a clock buffer in the gate's place.

proc sink_leaves {sinks} {
    set points [lmap iterm $sinks {list $iterm {*}[iterm_xy $iterm] [sink_capacitance $iterm]}]
    foreach iterm $sinks {
        $iterm disconnect
    }
    return [partition $points leaf_fits]
}

proc gate_group_fits {points} {
    lassign [span $points] width height
    return [expr {[llength [bands $points]] == 1 && [llength $points] <= $::clock_gate_leaves
                  && $width + $height <= $::clock_gate_span}]
}

# Groups of leaves, each a list of {leaf x y capacitance}
proc leaf_groups {leaves} {
    set points [lmap leaf $leaves {list $leaf {*}[centroid $leaf] $::clock_buffer_pin}]
    return [partition $points gate_group_fits]
}

# A leaf buffer on the edge of its sinks' box nearest the group driver at X Y,
# so that the group's fanout sees short wires and the buffer the leaf's own.
# Returns the endpoint {input x y capacitance} for the fanout.
proc build_group_leaf {points x y} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set leaf_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set leaf_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set leaf [new_clock_buffer $::clock_buffer $leaf_x $leaf_y]
    foreach point $points {
        [lindex $point 0] connect [output_net $leaf]
    }
    return [list [input_iterm_any $leaf] {*}[micron_location $leaf] $::clock_buffer_pin]
}

# The leaves of GROUP under a driver whose output NET sits at X Y. The driver
# sees one inverter beside it, because a gate cell slows to about 1 ns and
# 0.9 ns of slew at 0.15 pF.
proc build_group_fanout {group net x y} {
    set endpoints [lmap leaf $group {build_group_leaf [lindex $leaf 0] $x $y}]
    set node [new_clock_buffer $::clock_inverter $x $y]
    [input_iterm_any $node] connect $net
    build_fanout $endpoints [output_net $node] $x $y 1
}

# Gate cells of the regional gate NAME over its sinks; returns the endpoints
# {CLK-iterm x y capacitance} for the tree above
proc build_gate_groups {name} {
    set block [ord::get_db_block]
    set gate [$block findInst $name.u_cell]
    set clock_net [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [leaf_groups [sink_leaves $sinks]]
    set ::tree_prefix ${name}_tree
    set ::tree_count 0
    set endpoints {}
    set index 0
    foreach group $groups {
        lassign [clear_of_macros {*}[centroid $group]] x y
        if {$index == 0} {
            set cell $gate
            set net $clock_net
        } else {
            set cell [odb::dbInst_create $block [$gate getMaster] $name.u_cell_$index]
            foreach pin {GATE SCE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk_$index]
            $net setSigType CLOCK
            [$cell findITerm GCLK] connect $net
        }
        move_to $cell $x $y
        build_group_fanout $group $net $x $y
        lappend endpoints [list [$cell findITerm CLK] $x $y $::clock_gate_pin]
        incr index
    }
    report_line 6_cts [format "region %s sinks %d gate_cells %d leaves %d" $name [llength $sinks] \
        [llength $groups] [llength [concat {*}$groups]]]
    return $endpoints
}

# Ungated sinks SINKS, in groups under a clock buffer each; returns the endpoints
proc build_buffer_groups {sinks prefix} {
    set groups [leaf_groups [sink_leaves $sinks]]
    set ::tree_prefix $prefix
    set ::tree_count 0
    set endpoints {}
    foreach group $groups {
        lassign [clear_of_macros {*}[centroid $group]] x y
        set driver [new_clock_buffer $::clock_buffer $x $y]
        lassign [micron_location $driver] x y
        build_group_fanout $group [output_net $driver] $x $y
        lappend endpoints [list [input_iterm_any $driver] $x $y $::clock_buffer_pin]
    }
    report_line 6_cts [format "region %s sinks %d group_buffers %d leaves %d" $prefix [llength $sinks] \
        [llength $groups] [llength [concat {*}$groups]]]
    return $endpoints
}

# FANOUT TREE
# Endpoints are joined top-down by nodes between the centroid of their part and
# the point of its box nearest the parent, so that a path does not turn back
# on itself. An endpoint that would see the falling clock takes one more
# inverter on its edge.
proc node_point {part x y} {
    lassign [centroid $part] centre_x centre_y
    set xs [lmap point $part {lindex $point 1}]
    set ys [lmap point $part {lindex $point 2}]
    set entry_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set entry_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set pull $::clock_node_pull
    return [clear_of_macros [expr {$centre_x + $pull * ($entry_x - $centre_x)}] [expr {$centre_y + $pull * ($entry_y - $centre_y)}]]
}

proc build_fanout {points net x y parity {limit ""}} {
    if {[llength $points] == 1} {
        join_edge $net $x $y [[lindex $points 0 0] getInst] $parity 1
        return
    }
    foreach part [top_parts $points $x $y $limit] {
        if {[llength $part] == 1} {
            join_edge $net $x $y [[lindex $part 0 0] getInst] $parity 1
            continue
        }
        lassign [node_point $part $x $y] node_x node_y
        set node [new_clock_buffer $::clock_inverter $node_x $node_y]
        set below [expr {[join_edge $net $x $y $node $parity] + 1}]
        build_fanout $part [output_net $node] {*}[micron_location $node] $below
    }
}

# Inversions from the port to each clock sink; returns the sinks that see an inverted clock
proc inverted_sinks {} {
    set wrong {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {CLK clk0 clk1}} continue
            set count 0
            set net [$iterm getNet]
            while {[set driver [net_driver $net]] ne ""} {
                set cell [$driver getInst]
                if {[master_inverts [[$cell getMaster] getName]]} {
                    incr count
                }
                set input [clock_node_input $cell]
                if {$input eq ""} break
                set net [$input getNet]
            }
            if {$count % 2} {
                lappend wrong [$iterm getName]
            }
        }
    }
    return $wrong
}

# Moves INST to X Y (um), to be legalized later
proc move_to {inst x y} {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# Centroid of the sinks on NET
proc sink_centroid {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [list $iterm {*}[iterm_xy $iterm]]
        }
    }
    return [centroid $points]
}

