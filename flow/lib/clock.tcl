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
    if {[string match *clkbuf* $master] || [string match *clkdlybuf* $master]} {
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
proc pad_branches {net target step master nodes_name {already 0.0}} {
    upvar 1 $nodes_name nodes
    set added 0
    if {$net eq "NULL"} {
        return $added
    }
    foreach load [$net getITerms] {
        if {![info exists nodes($load)]} continue
        set inst [$load getInst]
        set steps [expr {int(floor(($target - $nodes($load) - $already) / $step + 0.25))}]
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
        incr added [pad_branches [[output_iterm $inst] getNet] $target $step $master nodes $delay]
    }
    return $added
}

# OWN TREE
# A tree is built by recursive bisection of its sinks (method of means and
# medians). Every few cuts get a buffer at the centroid of each half, and a leaf
# drives a cluster of nearby sinks. An edge longer than the repeater spacing
# gets repeaters along its route.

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

proc new_clock_buffer {master x y} {
    set block [ord::get_db_block]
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

# Drives the input of INST from NET, whose driver sits at FROM_X FROM_Y, with
# repeaters every SPACING um of the L-shaped route
proc join_branch {net from_x from_y inst} {
    lassign [centre_of $inst] to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set repeaters [expr {int(ceil($length / $::clock_repeater_spacing)) - 1}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set along [expr {$length * $index / ($repeaters + 1)}]
        set run_x [expr {abs($to_x - $from_x)}]
        if {$along <= $run_x} {
            set x [expr {$from_x + ($to_x >= $from_x ? $along : -$along)}]
            set y $from_y
        } else {
            set x $to_x
            set y [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $run_x)}]
        }
        set repeater [new_clock_buffer $::clock_buffer $x $y]
        [input_iterm_any $repeater] connect $net
        set net [[output_iterm_any $repeater] getNet]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [input_iterm_any $inst]
    }
    $input connect $net
}

proc is_leaf {points} {
    lassign [span $points] width height
    return [expr {[llength $points] <= $::clock_leaf_sinks && $width + $height <= $::clock_leaf_span}]
}

# POINTS are {iterm x y}. Connects them below NET, driven from X Y.
proc bisect_sinks {points net x y depth} {
    lassign [span $points] width height
    if {[llength $points] <= 2} {
        foreach point $points {
            [lindex $point 0] connect $net
        }
        return
    }
    if {[is_leaf $points]} {
        lassign [centroid $points] leaf_x leaf_y
        set leaf [new_clock_buffer $::clock_buffer $leaf_x $leaf_y]
        join_branch $net $x $y $leaf
        set leaf_net [[output_iterm_any $leaf] getNet]
        foreach point $points {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        return
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set middle [expr {[llength $sorted] / 2}]
    foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
        if {$depth % $::clock_cuts_per_level == 0 && ![is_leaf $half]} {
            lassign [centroid $half] node_x node_y
            set node [new_clock_buffer $::clock_buffer $node_x $node_y]
            join_branch $net $x $y $node
            bisect_sinks $half [[output_iterm_any $node] getNet] $node_x $node_y [expr {$depth + 1}]
        } else {
            bisect_sinks $half $net $x $y [expr {$depth + 1}]
        }
    }
}

# Builds the tree of NET from a root buffer beside its driver. The driver is an
# instance or a port. Returns the number of buffers added.
proc build_clock_tree {net prefix} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        lassign [centre_of [$driver getInst]] x y
    } else {
        lassign [centre_of [lindex [$net getBTerms] 0]] x y
        set core [[ord::get_db_block] getCoreArea]
        set x [expr {min(max($x, [micron [$core xMin]] + 2), [micron [$core xMax]] - 10)}]
        set y [expr {min(max($y, [micron [$core yMin]] + 2), [micron [$core yMax]] - 4)}]
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    return [build_branch $sinks $net $x $y $prefix]
}

# Moves SINKS below a new root buffer at X Y on NET, and builds their tree
proc build_branch {sinks net x y prefix} {
    set ::tree_prefix $prefix
    set ::tree_count 0
    set points [lmap iterm $sinks {list $iterm {*}[iterm_xy $iterm]}]
    set root [new_clock_buffer $::clock_buffer $x $y]
    foreach iterm $sinks {
        $iterm disconnect
    }
    [input_iterm_any $root] connect $net
    bisect_sinks $points [[output_iterm_any $root] getNet] $x $y 0
    return $::tree_count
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

# A trunk of buffers from a buffer at the port PORT straight north, one every
# SPACING um, up to the last of the clock gates GATES. Each gate's branch starts
# at a buffer of its own beside the trunk buffer at or below its row, driven
# from the same net, so that no trunk buffer carries a branch. The port's other
# loads stay on the port net. Returns the port buffer.
proc build_clock_trunk {port gates spacing} {
    set ::tree_prefix ${port}_trunk
    set ::tree_count 0
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    lassign [centre_of [$block findBTerm $port]] x y
    set core [$block getCoreArea]
    set y [expr {max($y, [micron [$core yMin]] + 2)}]
    set top $y
    foreach gate $gates {
        set top [expr {max($top, [lindex [centre_of $gate] 1])}]
    }
    set node [new_clock_buffer $::clock_buffer $x $y]
    [input_iterm_any $node] connect $net
    set trunk [list [list $y [[output_iterm_any $node] getNet]]]
    set node_y $y
    while {$node_y + $spacing < $top} {
        set node_y [expr {$node_y + $spacing}]
        set next [new_clock_buffer $::clock_buffer $x $node_y]
        [input_iterm_any $next] connect [lindex $trunk end 1]
        lappend trunk [list $node_y [[output_iterm_any $next] getNet]]
    }
    foreach gate $gates {
        set clock [$gate findITerm CLK]
        $clock disconnect
        set gate_y [lindex [centre_of $gate] 1]
        set tap 0
        for {set level 0} {$level < [llength $trunk]} {incr level} {
            if {[lindex $trunk $level 0] <= $gate_y} { set tap $level }
        }
        set tap_y [lindex $trunk $tap 0]
        set upstream [expr {$tap == 0 ? $net : [lindex $trunk [expr {$tap - 1}] 1]}]
        set branch [new_clock_buffer $::clock_buffer $x $tap_y]
        [input_iterm_any $branch] connect $upstream
        join_branch [[output_iterm_any $branch] getNet] $x $tap_y $gate
    }
    return $node
}
