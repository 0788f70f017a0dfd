source flow/lib/stage.tcl

set database $::env(CLOCK_DB)

proc fail {text} {
    puts "FAIL clock-layers: $text"
    exit 1
}

# DESIGN
if {![file exists $database]} {
    fail "$database does not exist"
}
set_thread_count 2
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$setup_corner.lib
foreach lib [macro_libs $setup_corner] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# CLOCK NETS
# The global router gives every net that timing finds on a clock the signal
# type CLOCK, and the clock layers only to those that drive no register clock
# pin. Those are the node nets here. A leaf net drives a flop CLK or SRAM clk0
# or clk1 pin.
set nets {node {} leaf {}}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set class node
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ne "" && [get_property $pin is_register_clock]} {
            set class leaf
            break
        }
    }
    dict lappend nets $class $net
}
if {[llength [dict get $nets leaf]] == 0 || [llength [dict get $nets node]] == 0} {
    fail "$database has [llength [dict get $nets node]] node and [llength [dict get $nets leaf]] leaf clock nets"
}

# Routed wires are read where any clock net has them, global-route guides otherwise.
set source guide
foreach net [concat {*}[dict values $nets]] {
    if {[$net getWire] ne "NULL"} {
        set source wire
        break
    }
}

# LENGTH PER LAYER
# A guide is a run of global-route cells on one layer, so its length is its long
# side less one cell (the short side). A guide of one cell is a via or a pin stub.
proc guide_lengths {net} {
    set lengths {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set dx [$box dx]
        set dy [$box dy]
        dict incr lengths [[$guide getLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
    return $lengths
}

source scripts/wire_lengths.tcl

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}
set lowest_clock [[[ord::get_db_tech] findLayer [lindex $clock_layers 0]] getRoutingLevel]

# SUMS PER CLASS
set below {}
dict for {class members} $nets {
    foreach layer $layers {
        set sum($class,$layer) 0
    }
    set bare($class) 0
    foreach net $members {
        set lengths [${source}_lengths $net]
        if {[dict size $lengths] == 0} {
            incr bare($class)
        }
        set low 0
        dict for {layer length} $lengths {
            incr sum($class,$layer) $length
            if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] < $lowest_clock} {
                incr low $length
            }
        }
        if {$class eq "node" && $low > 0} {
            lappend below [list [$net getName] $low]
        }
    }
    if {$bare($class) == [llength $members]} {
        fail "$database has no ${source}s on its $class clock nets"
    }
}

# REPORT
puts "clock-layers: $database, ${source}s (mm)"
puts [format "%-6s %6s %8s %s" class nets "no_$source" [join [lmap layer $layers {format %8s $layer}] ""]]
foreach class [dict keys $nets] {
    set row [lmap layer $layers {format %8.2f [expr {[micron $sum($class,$layer)] / 1000.0}]}]
    puts [format "%-6s %6d %8d %s" $class [llength [dict get $nets $class]] $bare($class) [join $row ""]]
}
puts "node nets below [lindex $clock_layers 0]: [llength $below]"
foreach entry [lrange [lsort -integer -decreasing -index 1 $below] 0 4] {
    puts [format "  %-32s %8.1f um" [lindex $entry 0] [micron [lindex $entry 1]]]
}
