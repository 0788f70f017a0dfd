# Chains are cut from each domain's flops in order of a greedy nearest-neighbour
# walk, so that each shift hop is short. A chain never ends on a synchronizer's
# first stage, and falling-edge flops shift first.
set block [ord::get_db_block]
set domains [flops_by_domain]
if {[dict exists $domains ""]} {
    error "flops with no clock port: [lmap inst [lrange [dict get $domains {}] 0 9] {$inst getName}]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in walk order from the westmost one
proc walk_order {flops} {
    set points {}
    foreach inst $flops {
        lappend points [list {*}[centre $inst] $inst]
    }
    set points [lsort -integer -index 0 $points]
    set order {}
    set here [lindex $points 0]
    set points [lrange $points 1 end]
    lappend order [lindex $here 2]
    while {[llength $points]} {
        lassign $here x y
        set best 0
        set best_distance inf
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set here [lindex $points $best]
        set points [lreplace $points $best $best]
        lappend order [lindex $here 2]
    }
    return $order
}

# Removes a constant driver or buffer left with no load
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {__(conb|buf|clkbuf)_} [master_name $driver]]} return
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    set inputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_unloaded $input
    }
}

set index 0
foreach {domain count} $scan_chains {
    if {![dict exists $domains $domain]} {
        error "no flops in $domain for its scan chains"
    }
    set order [walk_order [dict get $domains $domain]]
    set falling [lmap inst $order {expr {[$inst findITerm CLK_N] ne "NULL" ? $inst : [continue]}}]
    set rising [lmap inst $order {expr {[$inst findITerm CLK_N] eq "NULL" ? $inst : [continue]}}]
    set order [concat $falling $rising]
    set length [expr {int(ceil([llength $order] / double($count)))}]

    for {set part 0} {$part < $count} {incr part} {
        set chain [lrange $order [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
        for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
            if {![is_first_stage [lindex $chain $last] $domain]} break
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

        set in_port [$block findBTerm "$scan_in_port\[$index\]"]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
            $in_port connect $net
        }
        foreach inst $chain {
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
        }
        set out_port [$block findBTerm "$scan_out_port\[$index\]"]
        set tie [$out_port getNet]
        $out_port connect $net
        if {$tie ne "NULL"} {
            remove_unloaded $tie
        }
        report_line 5_place "scan_chain $index $domain flops [llength $chain]"
        incr index
    }
}
