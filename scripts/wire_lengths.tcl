# Wire segments are read as the centre lines between the points of each path.
# A branch starts from the point or via that its junction names.
proc wire_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    set points {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            set junction [$decoder getJunctionValue]
            set last [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
        } elseif {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
            || $opcode == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
            dict set points [$decoder getJunctionId] $last
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            dict set points [$decoder getJunctionId] $point
            set last $point
        }
    }
    return $lengths
}

