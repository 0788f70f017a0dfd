source flow/lib/stage.tcl
source flow/lib/netlist.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {check text} {
    incr ::failures
    puts "FAIL $check: $text"
}

proc pass {check text} {
    puts "PASS $check: $text"
}

proc inside {box left bottom right top} {
    return [expr {[$box xMin] >= $left && [$box yMin] >= $bottom && [$box xMax] <= $right && [$box yMax] <= $top}]
}

proc overlaps {box left bottom right top} {
    return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set core_width [micron [$core dx]]
set core_height [micron [$core dy]]
set core_area [expr {$core_width * $core_height}]

# UTILIZATION
set synth_property [odb::dbDoubleProperty_find $block synth_cell_area]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set placed_area [expr {$placed_area + $area}]
    }
}
if {$synth_property eq "NULL"} {
    fail utilization "the database does not record the synthesized cell area"
} else {
    set start [expr {([$synth_property getValue] + $macro_area) / $core_area}]
    if {[llength $frozen_core] == 0 && abs($start - $core_utilization) > $utilization_tolerance} {
        fail utilization [format "starting utilization %.4f, target %.3f" $start $core_utilization]
    } else {
        pass utilization [format "starting utilization %.4f, target %.3f" $start $core_utilization]
    }
}
set placed [expr {($placed_area + $macro_area) / $core_area}]
if {$placed > $placed_utilization_max} {
    fail utilization [format "placed utilization %.4f above %.3f" $placed $placed_utilization_max]
} else {
    pass utilization [format "placed utilization %.4f, at most %.3f" $placed $placed_utilization_max]
}

# MACROS
set ref_banks [macro_instances $ref_bank_master]
set acc_banks [macro_instances $acc_bank_master]
set macros [concat $ref_banks $acc_banks]
if {[llength $ref_banks] != 8 || [llength $acc_banks] != 2} {
    fail macros "found [llength $ref_banks] reference and [llength $acc_banks] accumulation banks, expected 8 and 2"
}

set ref_width [expr {[llength $ref_banks] ? [micron [[[lindex $ref_banks 0] getMaster] getWidth]] : 0}]
set bank_row [expr {2 * $bank_edge_margin + 4 * $ref_width + 2 * $bank_spacing + $bank_centre_gap}]
if {$core_width < $bank_row} {
    fail core_width [format "core %.2f um narrower than the bank row of %.2f um" $core_width $bank_row]
} else {
    pass core_width [format "core %.2f um, bank row %.2f um" $core_width $bank_row]
}

set errors {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend errors "$name is [$inst getPlacementStatus]"
    }
    if {![inside $box [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
        lappend errors "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend errors "$name is off the placement grid"
    }
    set halo [dbu $macro_halo]
    foreach other $macros {
        if {$other eq $inst} continue
        if {[overlaps [$other getBBox] [expr {[$box xMin] - 2 * $halo}] [expr {[$box yMin] - 2 * $halo}] \
                [expr {[$box xMax] + 2 * $halo}] [expr {[$box yMax] + 2 * $halo}]]} {
            lappend errors "$name and [$other getName] are closer than two halos"
        }
    }
}

# Reference banks: the lower four R0 in one row, the upper four MX in another,
# in the same columns, read edges facing each other.
set by_height [lsort -integer -index 1 [lmap inst $ref_banks {list $inst [[$inst getBBox] yMin]}]]
set south [lmap pair [lrange $by_height 0 3] {lindex $pair 0}]
set north [lmap pair [lrange $by_height 4 7] {lindex $pair 0}]
foreach inst $south {
    if {[$inst getOrient] ne "R0"} {lappend errors "[$inst getName] in the south row is [$inst getOrient], not R0"}
}
foreach inst $north {
    if {[$inst getOrient] ne "MX"} {lappend errors "[$inst getName] in the north row is [$inst getOrient], not MX"}
}
foreach inst $acc_banks {
    if {[$inst getOrient] ne "R0"} {lappend errors "[$inst getName] is [$inst getOrient], not R0"}
    if {[llength $south] && [[$inst getBBox] yMax] >= [[[lindex $south 0] getBBox] yMin]} {
        lappend errors "[$inst getName] is not below the south row"
    }
}
if {[llength $errors]} {
    foreach error [lrange $errors 0 19] {fail macros $error}
} else {
    pass macros "[llength $macros] placed, on grid, apart, oriented"
}

# KEEP-OUTS
set errors {}
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        if {[overlaps $box {*}[lrange $keepout 0 3]]} {
            lappend errors "[$inst getName] inside the halo of [lindex $keepout 4]"
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < [dbu $min_row_width]} {
        lappend errors [format "row %s is %.2f um wide" [$row getName] [micron [$box dx]]]
    }
    foreach keepout $keepouts {
        if {[overlaps $box {*}[lrange $keepout 0 3]]} {
            lappend errors "row [$row getName] enters the halo of [lindex $keepout 4]"
        }
    }
}
if {[llength $errors]} {
    foreach error [lrange $errors 0 19] {fail keepout $error}
} else {
    pass keepout "no cell or row within $macro_halo um of a macro, no row under $min_row_width um"
}

# PINS
set file [open signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $file] -> top_layer
close $file
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set errors {}
set listed {}
foreach {edge groups} [list south $pins_south east $pins_east west $pins_west] {
    set previous -1
    foreach name [expand_pins $groups] {
        dict set listed $name 1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend errors "$name has no pin"
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            lappend errors "$name is on [$layer getName], above $top_layer"
        }
        switch $edge {
            south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set position [$box xMin]}
            east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set position [$box yMin]}
            west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [$box yMin]}
        }
        if {!$on_edge} {
            lappend errors "$name is not on the $edge edge"
        } elseif {$position <= $previous} {
            lappend errors "$name is out of order on the $edge edge"
        }
        set previous $position
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} {
        lappend errors "[$bterm getName] is in no edge list"
    }
}
if {[llength $errors]} {
    foreach error [lrange $errors 0 19] {fail pins $error}
} else {
    pass pins "[dict size $listed] pins on their edges in order, at most $top_layer"
}

# ROUTING LAYERS
set errors {}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    set layer [$tech findLayer [lindex $layers end]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        lappend errors "$kind routing reaches [lindex $layers end], above $top_layer"
    }
}
if {[llength $errors]} {
    foreach error $errors {fail layers $error}
} else {
    pass layers "signals $signal_layers, clocks $clock_layers, at most $top_layer"
}

# SCAN CHAINS
set errors {}
set domains [flops_by_domain]
set chained {}
set index 0
foreach {domain count} $scan_chains {
    for {set part 0} {$part < $count} {incr part} {
        lassign [walk_chain $index] flops ports
        if {![llength $flops]} {
            lappend errors "chain $index is missing"
        } else {
            foreach inst $flops {
                dict set chained [$inst getName] 1
                if {[clock_domain $inst] ne $domain} {
                    lappend errors "chain $index of $domain holds [$inst getName] of [clock_domain $inst]"
                }
            }
            if {"$scan_out_port\[$index\]" ni $ports} {
                lappend errors "chain $index does not reach $scan_out_port\[$index\]"
            }
            if {[is_first_stage [lindex $flops end] $domain]} {
                lappend errors "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
            }
        }
        incr index
    }
}
set total 0
set spares 0
dict for {domain flops} $domains {
    foreach inst $flops {
        if {[is_spare $inst]} {
            incr spares
            if {$domain ne {} || [dict exists $chained [$inst getName]]} {
                lappend errors "spare [$inst getName] is clocked by [expr {$domain eq {} ? {no port} : $domain}] or chained"
            }
            continue
        }
        incr total
        if {![dict exists $chained [$inst getName]]} {
            lappend errors "[$inst getName] of [expr {$domain eq {} ? {no clock} : $domain}] is in no chain"
        }
    }
}
if {[llength $errors]} {
    foreach error [lrange $errors 0 19] {fail scan $error}
    if {[llength $errors] > 20} {fail scan "[expr {[llength $errors] - 20}] more"}
} else {
    pass scan "$index chains hold all $total flops, each within one clock; $spares spare flops are unclocked and in no chain"
}

if {$failures} {
    error "$failures floorplan check failures in $database"
}
