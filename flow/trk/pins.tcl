set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Pins sit on their layer's tracks, pin_pitch_tracks apart, centred on the given
# point of the edge and within the span from low to high, in list order from the
# west or from the south.
proc place_edge {names edge centre low high} {
    global tech die pin_pitch_tracks pin_length pin_layer_horizontal_edge pin_layer_vertical_edge
    set layer_name [expr {$edge eq "south" ? $pin_layer_horizontal_edge : $pin_layer_vertical_edge}]
    set layer [$tech findLayer $layer_name]
    set track [micron [$layer getPitch]]
    set track_offset [micron [$layer getOffset]]
    set width [micron [$layer getWidth]]
    set pitch [expr {[dict get $pin_pitch_tracks $edge] * $track}]
    set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    set first [expr {$track_offset + round(($first - $track_offset) / $track) * $track}]
    set last [expr {$first + ([llength $names] - 1) * $pitch}]
    if {$first < $low || $last > $high} {
        error [format "%d pins on the %s edge span %.1f to %.1f um, outside %.1f to %.1f um" \
            [llength $names] $edge $first $last $low $high]
    }

    foreach name $names {
        switch $edge {
            south {
                set location [list $first [expr {[micron [$die yMin]] + $pin_length / 2}]]
                set size [list $width $pin_length]
            }
            east {
                set location [list [expr {[micron [$die xMax]] - $pin_length / 2}] $first]
                set size [list $pin_length $width]
            }
            west {
                set location [list [expr {[micron [$die xMin]] + $pin_length / 2}] $first]
                set size [list $pin_length $width]
            }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
        set first [expr {$first + $pitch}]
    }
}

# SOUTH EDGE
# The A-line streams and the pixel clock meet the neighbours at the die centre.
place_edge [expand_pins $pins_south] south [expr {($core_left + $core_right) / 2}] $core_left $core_right

# EAST AND WEST EDGES
# Register, scanner and test pins face the southern band, where their logic is,
# so that no bank lies between a pin and its registers.
set band_top [expr {$south_y - $macro_halo}]
set band_centre [expr {($core_bottom + $band_top) / 2}]
place_edge [expand_pins $pins_east] east $band_centre $core_bottom $band_top
place_edge [expand_pins $pins_west] west $band_centre $core_bottom $band_top

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports without a place in the pin file: $missing"
}
write_pin_placement $build_dir/${design}_pins.tcl
