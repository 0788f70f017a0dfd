read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set file [open $::env(PICTURE_DUMP) w]

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# OUTLINES
# Taps, fill and antenna diodes are left out.
set die [$block getDieArea]
puts $file "units [$block getDefUnits]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getType] {
        BLOCK {set kind macro}
        CORE {set kind cell}
        default continue
    }
    set box [$inst getBBox]
    puts $file "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# NETS
# Small signal nets, by which the picture gives the unnamed cells a unit
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[$net getSigType] eq "SIGNAL" && [llength $iterms] > 1 && [llength $iterms] <= 20} {
        puts $file "net [join [lmap iterm $iterms {[$iterm getInst] getName}]]"
    }
}

# CLOCK TREE
# Each clock port is followed through the buffers, inverters and gates on its
# nets, and a line is written from every driver to each of these cells. The
# tree's dummy loads drive nothing and are left out.
foreach port {pix_clk reg_clk servo_clk} {
    set bterm [$block findBTerm $port]
    set queue [list [list [$bterm getNet] {*}[center [$bterm getBBox]]]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net x y
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master getType] ne "CORE" || [info exists seen($inst)]} continue
            if {[regexp {__s?dlclkp_} [$master getName]]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
            } else {
                set inputs 0
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                        incr inputs
                    }
                }
                if {$inputs != 1} continue
            }
            set seen($inst) 1
            set outputs [lmap other [$inst getITerms] {
                expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? [$other getNet] : [continue]}
            }]
            if {![llength $outputs]} continue
            lassign [center [$inst getBBox]] x1 y1
            puts $file "tree $port [$inst getName] [$master getName] $x $y $x1 $y1"
            foreach output $outputs {
                lappend queue [list $output $x1 $y1]
            }
        }
    }
}
close $file
