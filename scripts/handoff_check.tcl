source flow/lib/stage.tcl
source scripts/handoff_liberty.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set handoff_corners $::env(HANDOFF_CORNERS)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set failed 0

proc verdict {passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] handoff-check: $text"
    if {!$passed} {
        incr ::failed
    }
}

# ABSTRACT
set lef $handoff_dir/$design.lef
set lef_shapes {}
set pins {}
set outputs {}
read_lef $tech_lef
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
if {[catch {read_lef $lef} message]} {
    verdict 0 "$lef does not read: $message"
} elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
    verdict 0 "$lef has no macro $design"
} else {
    set bare {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend lef_shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength [$mterm getMPins]]} {
            lappend bare [$mterm getName]
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        }
    }
    set pins [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
    set supplies [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? "[$mterm getName] [string tolower [$mterm getSigType]]" : [continue]}
    }]
    set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    verdict [expr {[$master getType] eq "BLOCK" && ![llength $bare]}] \
        "$lef reads with the tech LEF as a [$master getType] of [llength $pins] pins, none without a shape ([llength $bare])"
    verdict [expr {[lsort $supplies] eq {{VGND ground} {VPWR power}}}] "supply pins: [join [lsort $supplies] {, }]"
    verdict [expr {[llength $layers] > 0}] "obstructions on [llength $layers] layers: $layers"
}

# PIN FILE
# Every pin shape of the abstract must appear with its layer and position, and
# the south pins must keep the hardened order.
set pin_file $handoff_dir/${design}_pins.txt
if {[catch {open $pin_file} file]} {
    verdict 0 "$pin_file does not open"
} else {
    gets $file
    set rows {}
    while {[gets $file line] >= 0} {
        lappend rows $line
    }
    close $file
    set file_shapes [lmap row $rows {
        lassign $row name use direction edge order layer x_min y_min x_max y_max
        list $name $layer {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]
    }]
    set missing [lmap shape $lef_shapes {expr {$shape in $file_shapes ? [continue] : [lindex $shape 0]}}]
    set extra [lmap shape $file_shapes {expr {$shape in $lef_shapes ? [continue] : [lindex $shape 0]}}]
    verdict [expr {[llength $lef_shapes] && ![llength $missing] && ![llength $extra]}] \
        "$pin_file has the [llength $lef_shapes] pin shapes of the abstract, [llength $missing] missing, [llength $extra] not in it"

    set unordered {}
    foreach edge {south east north west} {
        set axis [expr {$edge in {south north} ? 6 : 7}]
        set along [lsort -integer -index 4 [lsearch -all -inline -index 3 $rows $edge]]
        for {set index 0} {$index < [llength $along]} {incr index} {
            set row [lindex $along $index]
            set before [lindex $along $index-1]
            if {[lindex $row 4] != $index + 1 || ($index && [lindex $row 0] ne [lindex $before 0]
                    && [lindex $row $axis] + [lindex $row $axis+2] <= [lindex $before $axis] + [lindex $before $axis+2])} {
                lappend unordered [lindex $along $index 0]
            }
        }
    }
    verdict [expr {![llength $unordered]}] "pins are numbered in position order on every edge, [llength $unordered] out of place"

    set south [lmap row [lsort -integer -index 4 [lsearch -all -inline -index 3 $rows south]] {
        expr {[lindex $row 1] eq "signal" ? [lindex $row 0] : [continue]}
    }]
    set hardened [expand_pins $pins_south]
    verdict [expr {$south eq $hardened}] \
        "south order of [llength $south] pins [expr {$south eq $hardened ? "matches" : "differs from"}] pins_south ([llength $hardened])"
}

# TIMING MODELS
# Each model of the mode must read without a message, have every pin of the
# abstract, a clock-to-output arc at every output, and both clock tree paths of
# each clock. From the slow corner to the fast one every such delay must shrink.
# Each mode is read in a session of its own, because the timer matches every
# later model of the cell against the first one read and warns where their arcs
# differ (STA-1111), as the two modes' arcs do.
set corner_delays {}
foreach corner $handoff_corners {
    set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
    set lib $handoff_dir/$library.lib
    sta::redirect_string_begin
    set read_failed [catch {read_liberty $lib} message]
    set messages [string trim [sta::redirect_string_end]]
    if {$read_failed} {
        verdict 0 "$lib does not read: $message"
        continue
    }
    verdict [expr {$messages eq ""}] "$lib reads without a message[expr {$messages eq "" ? "" : ": [lindex [split $messages \n] 0]"}]"
    set cell [get_lib_cells -quiet $library/$design]
    if {![llength $cell]} {
        verdict 0 "$lib has no cell $design in library $library"
        continue
    }

    # Supplies
    set supplies {}
    foreach {name direction} [list $power_net power $ground_net ground] {
        set port [$cell find_liberty_port $name]
        if {$port ne "NULL" && [$port is_pwr_gnd] && [get_property $port direction] eq $direction} {
            lappend supplies $name
        }
    }
    set problems [liberty_supply_problems $lib $power_net $ground_net]
    verdict [expr {[llength $supplies] == 2 && ![llength $problems]}] \
        "$lib has supply pins {$supplies} of {$power_net $ground_net} as the timer reads them[join [lmap problem $problems {string cat ", " $problem}] {}]"

    set names [concat [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}] $supplies]
    set missing [lmap name $pins {expr {$name in $names ? [continue] : $name}}]
    set delays [liberty_delays $lib]
    set clocks [lsort -unique [lmap key [dict keys $delays] {
        expr {[lindex $key 2] in {rising_edge falling_edge} ? [lindex $key 1] : [continue]}
    }]]
    set timed {}
    foreach clock $clocks {
        set timed [concat $timed [dict keys [clock_to_output $delays $clock]]]
    }
    set untimed [lmap name $outputs {expr {$name in $timed ? [continue] : $name}}]
    set no_tree [lmap clock $clocks {
        expr {[dict exists $delays [list $clock - min_clock_tree_path]] && [dict exists $delays [list $clock - max_clock_tree_path]] ? [continue] : $clock}
    }]
    verdict [expr {[llength $outputs] && ![llength $missing] && ![llength $untimed] && [llength $clocks] && ![llength $no_tree]}] \
        "$lib reads, [llength $missing] pins of the abstract missing, [llength $untimed] of [llength $outputs] outputs\
        without a clock arc, clocks $clocks, [llength $no_tree] without both clock tree paths"
    dict set corner_delays $corner $delays
}

if {[dict size $corner_delays] == [llength $handoff_corners]} {
    puts [format "%-10s %-14s %9s %9s %9s %9s" clock corner tree_min tree_max out_min out_max]
    set reversed {}
    foreach clock $clocks {
        set tree_before {}
        set arcs_before {}
        foreach corner $handoff_corners {
            set delays [dict get $corner_delays $corner]
            set tree [lmap type {min_clock_tree_path max_clock_tree_path} {dict get $delays [list $clock - $type]}]
            set arcs [clock_to_output $delays $clock]
            set out [lsort -real [dict values $arcs]]
            puts [format "%-10s %-14s %9.3f %9.3f %9.3f %9.3f" $clock $corner {*}$tree [lindex $out 0] [lindex $out end]]
            if {[llength $tree_before]} {
                foreach value $tree before $tree_before {
                    if {$value >= $before} {
                        lappend reversed "$clock tree at $corner"
                    }
                }
                dict for {pin value} $arcs {
                    if {![dict exists $arcs_before $pin] || $value >= [dict get $arcs_before $pin]} {
                        lappend reversed "$pin at $corner"
                    }
                }
            }
            set tree_before $tree
            set arcs_before $arcs
        }
    }
    verdict [expr {![llength $reversed]}] \
        "every clock tree path and clock-to-output arc shrinks from [join $handoff_corners { to }], [llength $reversed] do not"
}

if {$failed} {
    puts "FAIL handoff-check: $failed checks failed in $handoff_dir"
    exit 1
}
puts "PASS handoff-check: abstract, pin file and $mode timing models in $handoff_dir"
