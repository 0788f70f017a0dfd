# Spare groups for metal-only changes. Every input is tied low by the group's
# own tie cell and every output is left open. The logic cells, the tie cell and
# the tie net are dont_touch. The flops are not, since the tree builder stops on
# a dont_touch flop, and being unclocked they are in no chain and on no path.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set halo [dbu $macro_halo]
set keepouts {}
foreach master $macro_masters {
    foreach macro [macro_instances $master] {
        set box [$macro getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# GRID
# In a region of units each grid point moves to the nearest of their flops, so
# that no group is left in an empty corner of the box.
set groups {}
dict for {region settings} $spare_regions {
    lassign [spare_region_box $region] left bottom right top
    set flops [lindex [spare_region_points $region] 0]
    lassign [dict get $settings grid] columns rows
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {int($left + ($column + 0.5) * ($right - $left) / $columns)}]
            set y [expr {int($bottom + ($row + 0.5) * ($top - $bottom) / $rows)}]
            set best inf
            foreach flop $flops {
                set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $flop
                }
            }
            if {[llength $flops]} {
                lassign $nearest x y
            }
            lappend groups [list $region [incr index] [dict get $settings kind] $x $y]
        }
    }
}

# Groups beside the register file and the loop filter
foreach unit $spare_centred_units {
    lassign [unit_centre $unit] x y
    set nearest {}
    set best inf
    foreach position [lsearch -all -index 2 $groups control] {
        if {[info exists centred($position)]} continue
        lassign [lindex $groups $position] region index kind group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $position
        }
    }
    set centred($nearest) $unit
    lset groups $nearest 3 $x
    lset groups $nearest 4 $y
}

# CELLS
# A group is laid out in rows of about 40 um around its point, out of any macro
# and its halo. Legalization settles it among the logic.
set group_width [dbu 40.0]
set spare_count 0
set untouched {}
foreach group $groups {
    lassign $group region index kind x y
    foreach box $keepouts {
        lassign $box box_left box_bottom box_right box_top
        if {$x <= $box_left || $x >= $box_right || $y <= $box_bottom || $y >= $box_top} continue
        set moves [list [list [expr {$x - $box_left}] [expr {$box_left - $group_width}] $y] \
            [list [expr {$box_right - $x}] [expr {$box_right + $group_width}] $y] \
            [list [expr {$y - $box_bottom}] $x [expr {$box_bottom - 2 * $row_height}]] \
            [list [expr {$box_top - $y}] $x [expr {$box_top + 2 * $row_height}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    set name [format "%s%s_%02d" $spare_prefix $region $index]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm LO] connect $low

    set cells [list $tie]
    dict for {cell count} [spare_mix $kind] {
        if {"sky130_fd_sc_hd__$cell" eq $tie_master} continue
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
        regsub {_\d+$} $cell {} function
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${name}_${function}_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
    }

    set left [expr {$x - $group_width / 2}]
    set column $left
    set row [expr {max([$core yMin], $y - $row_height)}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$column + $width > $left + $group_width} {
            set column $left
            incr row $row_height
        }
        $inst setLocation [expr {[$core xMin] + ($column - [$core xMin]) / $site_width * $site_width}] \
            [expr {[$core yMin] + ($row - [$core yMin]) / $row_height * $row_height}]
        $inst setPlacementStatus PLACED
        if {![is_flop $inst]} {
            lappend untouched $inst
        }
        incr column $width
        incr spare_count
    }
    lappend untouched $low
}

# Supplies first, since global_connect skips a dont_touch cell
global_connect
foreach object $untouched {
    $object setDoNotTouch 1
}
puts "spares: [llength $groups] groups, $spare_count cells"
