set block [ord::get_db_block]

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set row_site $found
    }
}
set site_width [micron [$row_site getWidth]]
set row_height [micron [$row_site getHeight]]

# SYNTHESIZED AREA
set cell_area 0.0
set logic_area 0.0
set logic_cells 0
set other_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {__(buf|clkbuf|conb)_} [$master getName]]} {
        incr other_cells
    } else {
        incr logic_cells
        set logic_area [expr {$logic_area + $area}]
    }
}

set ref_banks [macro_instances $ref_bank_master]
set acc_banks [macro_instances $acc_bank_master]
if {[llength $ref_banks] != 8 || [llength $acc_banks] != 2} {
    error "expected 8 $ref_bank_master and 2 $acc_bank_master, found [llength $ref_banks] and [llength $acc_banks]"
}
set ref_master [[lindex $ref_banks 0] getMaster]
set acc_master [[lindex $acc_banks 0] getMaster]
set ref_width [micron [$ref_master getWidth]]
set ref_height [micron [$ref_master getHeight]]
set acc_width [micron [$acc_master getWidth]]
set acc_height [micron [$acc_master getHeight]]
set macro_area [expr {8 * $ref_width * $ref_height + 2 * $acc_width * $acc_height}]

# OUTLINE
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
} else {
    set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width [expr {sqrt($core_target * $core_aspect)}]
    set core_height [expr {$core_width / $core_aspect}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

set bank_row [expr {2 * $bank_edge_margin + 4 * $ref_width + 2 * $bank_spacing + $bank_centre_gap}]
if {$core_width < $bank_row} {
    error [format "core width %.2f um is less than the bank row of %.2f um" $core_width $bank_row]
}

# The core's corners sit on the site grid, at least core_margin inside the die.
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
make_tracks

# The starting figures stay in the database for the floorplan check.
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block macro_area $macro_area

# MACRO GRID
proc snap_x {x} {
    global core_left site_width
    return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

# The bottom edge on a row boundary within five rows of the target that brings the
# pin edge within a micron of pin_edge_inset inside a global-route cell.
# A limit keeps the macro below or above the target.
proc snap_y {target height pin_edge {limit none}} {
    global core_bottom row_height gcell_pitch pin_edge_inset
    set want [expr {$pin_edge eq "top" ? $pin_edge_inset : $gcell_pitch - $pin_edge_inset}]
    set nearest [expr {round(($target - $core_bottom) / $row_height)}]
    set candidates {}
    for {set step -5} {$step <= 5} {incr step} {
        set bottom [expr {$core_bottom + ($nearest + $step) * $row_height}]
        if {$limit eq "below" && $bottom > $target + 1e-6} continue
        if {$limit eq "above" && $bottom < $target - 1e-6} continue
        set edge [expr {$pin_edge eq "top" ? $bottom + $height : $bottom}]
        set offset [expr {floor(abs(fmod($edge, $gcell_pitch) - $want))}]
        lappend candidates [list $offset [expr {abs($bottom - $target)}] $bottom]
    }
    set best [lindex [lsort -real -index 0 [lsort -real -index 1 $candidates]] 0]
    return [lindex $best 2]
}

proc place_bank {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# REFERENCE BANKS
# Bank n and bank n+4 share a column. The south row reads upward and the mirrored
# north row downward into the channel between them, where the lanes sit.
set column_x [list \
    [expr {$core_left + $bank_edge_margin}] \
    [expr {$core_left + $bank_edge_margin + $ref_width + $bank_spacing}] \
    [expr {$core_right - $bank_edge_margin - 2 * $ref_width - $bank_spacing}] \
    [expr {$core_right - $bank_edge_margin - $ref_width}]]
set column_x [lmap x $column_x {snap_x $x}]
set centre_gap [expr {[lindex $column_x 2] - [lindex $column_x 1] - $ref_width}]

set north_y [snap_y [expr {$core_top - $write_channel - $ref_height}] $ref_height bottom below]
set south_y [snap_y [expr {$north_y - $read_channel - $ref_height}] $ref_height top]
foreach column {0 1 2 3} {
    place_bank [lindex $ref_banks $column] [lindex $column_x $column] $south_y R0
    place_bank [lindex $ref_banks [expr {$column + 4}]] [lindex $column_x $column] $north_y MX
}

# ACCUMULATION BANKS
# Lane sums come south through the central gap, so the pair sits west of it, under
# the south row's inner bank, halfway up the southern band. Both faces keep room
# for the read-modify-write registers.
set acc_right [expr {[lindex $column_x 1] + $ref_width}]
set acc_x [list \
    [snap_x [expr {$acc_right - 2 * $acc_width - $acc_bank_spacing}]] \
    [snap_x [expr {$acc_right - $acc_width}]]]
set band_top [expr {$south_y - $macro_halo}]
set acc_y [snap_y [expr {($core_bottom + $band_top - $acc_height) / 2}] $acc_height top]
foreach inst $acc_banks x $acc_x {
    place_bank $inst $x $acc_y R0
}

# KEEP-OUTS
# Rows inside a halo, and slivers under the minimum width, are removed before the
# taps go in. Soft blockages keep global placement out of the channels between
# banks, whose mouths otherwise overflow in global routing.
tapcell -distance $tap_distance -tapcell_master $tap_master -tap_prefix TAP_ \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Taps are held FIRM like the banks, because the ECO stage sets every LOCKED cell
# back to PLACED after its legalization. In run r09 the antenna diodes then pushed
# eleven taps aside, which left a 34 um gap in the row below bank 1's halo.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        $inst setPlacementStatus FIRM
    }
}

set channels {}
foreach row [list [lrange $ref_banks 0 3] [lrange $ref_banks 4 7] $acc_banks] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set region [list [micron [$west_box xMax]] [micron [$west_box yMin]] \
            [micron [$east_box xMin]] [micron [$west_box yMax]]]
        create_blockage -region $region -soft
        lappend channels $region
    }
}

source flow/trk/pins.tcl

# REPORT
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
report_line 2_floorplan [format "synth_cells %d logic %d buffers_ties %d" \
    [expr {$logic_cells + $other_cells}] $logic_cells $other_cells]
report_line 2_floorplan [format "synth_cell_area_um2 %.0f logic_area_um2 %.0f macro_area_um2 %.0f" \
    $cell_area $logic_area $macro_area]
report_line 2_floorplan [format "core_um %.2f x %.2f die_um %.2f x %.2f utilization %.4f" \
    $core_width $core_height $die_width $die_height $utilization]
report_line 2_floorplan [format "bank_row_um %.2f centre_gap_um %.2f read_channel_um %.2f write_channel_um %.2f" \
    $bank_row $centre_gap [expr {$north_y - $south_y - $ref_height}] \
    [expr {$core_top - $north_y - $ref_height}]]
foreach inst [concat $ref_banks $acc_banks] {
    set box [$inst getBBox]
    report_line 2_floorplan [format "macro %s %s %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
        [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}
foreach region $channels {
    report_line 2_floorplan "soft_blockage $region"
}
