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

# The clock gate or port above a sink, through the tree's buffers
proc sink_domain {iterm} {
    set net [$iterm getNet]
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            return [$inst getName]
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

# Delays each branch below NET whose latest sink is early of TARGET by more than
# half a STEP, with whole steps of MASTER in front of the branch's node. A branch
# takes its delay as high in the tree as all its sinks allow, so that the steps
# are shared.
proc pad_branches {net target step master nodes_name {already 0.0} {bias 0.25}} {
    upvar 1 $nodes_name nodes
    set added 0
    if {$net eq "NULL"} {
        return $added
    }
    foreach load [$net getITerms] {
        if {![info exists nodes($load)]} continue
        set inst [$load getInst]
        set steps [expr {int(floor(($target - $nodes($load) - $already) / $step + $bias))}]
        set delay $already
        if {$steps > 0} {
            lassign [centre_of $inst] x y
            set pin $load
            for {set index 0} {$index < $steps} {incr index} {
                set name [format "clkpad_%d" [incr ::clock_pad_count]]
                set buffer [insert_clock_buffer [list $pin] $master $name $x $y]
                set pin [input_iterm $buffer]
            }
            set delay [expr {$already + $steps * $step}]
            incr added $steps
        }
        incr added [pad_branches [[output_iterm $inst] getNet] $target $step $master nodes $delay $bias]
    }
    return $added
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

proc group_fits {points} {
    return [expr {[llength [bands $points]] == 1 && [llength $points] <= $::clock_group_leaves && [part_load $points] <= $::clock_group_load}]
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

# A buffer or an inverter at X Y, driven from FROM_X FROM_Y with PARITY
# inversions, so that its output has the rising clock when RISING is set
proc new_node {from_x from_y x y parity rising} {
    lassign [clear_of_macros $x $y] x y
    set inversions [expr {$parity + [edge_repeaters $from_x $from_y $x $y]}]
    set invert [expr {($inversions % 2 == 1) == ($rising == 1)}]
    return [new_clock_buffer [expr {$invert ? $::clock_inverter : $::clock_buffer}] $x $y]
}

# Leaf: the sinks of POINTS on a driver at their centroid, an inverter or a
# buffer as the inversions above it require
proc build_leaf {points net x y parity} {
    lassign [centroid $points] leaf_x leaf_y
    set leaf [new_node $x $y $leaf_x $leaf_y $parity 1]
    join_edge $net $x $y $leaf $parity
    foreach point $points {
        [lindex $point 0] connect [output_net $leaf]
    }
}

# Group: an inverter at the centroid of its leaves. PART is a list of
# {leaf x y capacitance}, and a group of one leaf has no node.
proc build_group {part net x y parity} {
    if {[llength $part] == 1} {
        build_leaf [lindex $part 0 0] $net $x $y $parity
        return
    }
    lassign [clear_of_macros {*}[centroid $part]] node_x node_y
    set node [new_clock_buffer $::clock_inverter $node_x $node_y]
    set parity [expr {[join_edge $net $x $y $node $parity] + 1}]
    lassign [micron_location $node] node_x node_y
    foreach leaf $part {
        build_leaf [lindex $leaf 0] [output_net $node] $node_x $node_y $parity
    }
}

proc micron_location {inst} {
    lassign [$inst getLocation] x y
    return [list [micron $x] [micron $y]]
}

# Load in pF of a node at X Y driving inverters at the centroids of PARTS
proc star_load {x y parts} {
    set load 0.0
    foreach part $parts {
        lassign [centroid $part] to_x to_y
        set load [expr {$load + (abs($to_x - $x) + abs($to_y - $y)) * $::clock_wire_cap + $::clock_inverter_pin}]
    }
    return $load
}

# Parts of GROUPS below a node at X Y: the halves, then the widest part split
# again while the node's load and fanout allow
proc top_parts {groups x y} {
    set parts [split_points $groups]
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
        if {[star_load $x $y $trial] > $::clock_top_load} break
        set parts $trial
    }
    return $parts
}

# Top: an inverter at the centroid of each part of the groups, down to single
# groups. GROUPS is a list of {part x y capacitance}.
proc build_top {groups net x y parity} {
    if {[llength $groups] == 1} {
        build_group [lindex $groups 0 0] $net $x $y $parity
        return
    }
    foreach part [top_parts $groups $x $y] {
        if {[llength $part] == 1} {
            build_group [lindex $part 0 0] $net $x $y $parity
            continue
        }
        lassign [clear_of_macros {*}[centroid $part]] node_x node_y
        set node [new_clock_buffer $::clock_inverter $node_x $node_y]
        set below [expr {[join_edge $net $x $y $node $parity] + 1}]
        build_top $part [output_net $node] $node_x $node_y $below
    }
}

# Leaves and groups of the sinks SINKS, which lose their net
proc region_groups {sinks prefix} {
    set ::tree_prefix $prefix
    set ::tree_count 0
    set points [lmap iterm $sinks {list $iterm {*}[iterm_xy $iterm] [sink_capacitance $iterm]}]
    foreach iterm $sinks {
        $iterm disconnect
    }
    set leaves [partition $points leaf_fits]
    set leaf_points [lmap leaf $leaves {list $leaf {*}[centroid $leaf] $::clock_inverter_pin}]
    set parts [partition $leaf_points group_fits]
    set groups [lmap part $parts {list $part {*}[centroid $part] $::clock_inverter_pin}]
    report_line 6_cts [format "region %s sinks %d leaves %d groups %d" $prefix [llength $sinks] [llength $leaves] [llength $groups]]
    return $groups
}

# Builds the tree of the sinks SINKS below NET, whose driver sits at X Y with
# PARITY inversions from the port. Returns the number of cells added.
proc build_region {sinks net x y parity prefix} {
    set groups [region_groups $sinks $prefix]
    build_top $groups $net $x $y $parity
    return $::tree_count
}

# Builds the tree of a clock gate's sinks. The gate drives two inverters beside
# it: one takes the part nearest the gate, which it splits at once rather than
# giving it a node of its own, and the other takes the rest.
proc build_gated_region {gate prefix} {
    set clock_net [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [region_groups $sinks $prefix]
    lassign [micron_location $gate] x y
    set parts [lsort -command [list compare_distance $x $y] [top_parts $groups $x $y]]
    set shares [list [lindex $parts 0] [concat {*}[lrange $parts 1 end]]]
    foreach share $shares side {-3 3} {
        if {![llength $share]} continue
        set root [new_clock_buffer $::clock_inverter $x [expr {$y + $side}]]
        [input_iterm_any $root] connect $clock_net
        build_top $share [output_net $root] $x $y 1
    }
    return $::tree_count
}

proc compare_distance {x y first second} {
    lassign [centroid $first] first_x first_y
    lassign [centroid $second] second_x second_y
    set first_distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
    set second_distance [expr {abs($second_x - $x) + abs($second_y - $y)}]
    return [expr {$first_distance < $second_distance ? -1 : 1}]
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

