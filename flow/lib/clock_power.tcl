# CLOCK POWER BY CLASS
# Each cell of the three trees falls in one class: the gate cells, the pads that
# balance latency, the leaves that drive flop and SRAM clock pins, and the nodes
# (root, fanout nodes, repeaters and group buffers). A cell's switching power is
# that of the net that it drives, its wire and sink pins included.

proc clock_tree_classes {} {
    set classes [dict create]
    foreach inst [clock_tree_order] {
        dict set classes [$inst getName] [clock_cell_class $inst [[output_iterm $inst] getNet]]
    }
    return $classes
}

# Power of each class in mW, as internal, switching, leakage and total, with its
# cell count by master, written to FILE under the heading LABEL
proc report_clock_power {file label {classes ""}} {
    if {$classes eq ""} {
        set classes [clock_tree_classes]
    }
    foreach class {gate pad leaf node} {
        set power($class) {0.0 0.0 0.0 0.0}
        set masters($class) [dict create]
    }
    dict for {name class} $classes {
        set inst [get_cells $name]
        set values [sta::instance_power $inst [sta::cmd_scene]]
        set power($class) [lmap sum $power($class) value $values {expr {$sum + $value}}]
        dict incr masters($class) [string map {sky130_fd_sc_hd__ {}} [get_property $inst ref_name]]
    }
    set all {0.0 0.0 0.0 0.0}
    puts $file "$label"
    puts $file [format "  %-6s %6s %10s %10s %10s %10s  %s" class cells internal switching leakage total_mW masters]
    foreach class {gate pad leaf node} {
        lassign $power($class) internal switching leakage total
        set count [tcl::mathop::+ 0 {*}[dict values $masters($class)]]
        set list [join [lmap {master number} [lsort -stride 2 -index 0 $masters($class)] {format "%s %d" $master $number}] ", "]
        puts $file [format "  %-6s %6d %10.3f %10.3f %10.3f %10.3f  %s" $class $count [expr {1e3 * $internal}] \
            [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] $list]
        set all [lmap sum $all value $power($class) {expr {$sum + $value}}]
    }
    lassign $all internal switching leakage total
    puts $file [format "  %-6s %6d %10.3f %10.3f %10.3f %10.3f" all [dict size $classes] [expr {1e3 * $internal}] \
        [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
    return [expr {1e3 * $total}]
}
