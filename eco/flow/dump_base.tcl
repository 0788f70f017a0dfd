source flow/lib/stage.tcl
source flow/lib/netlist.tcl

set database $::env(ECO_BASE_DB)
if {![file exists $database]} {
    puts "dump_base: $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# NETLIST
# Taps, fill and other cells with supply pins only have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(ECO_BASE_NETLIST)

proc centre {inst} {
    set box [$inst getBBox]
    return [format "%.3f %.3f" [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

set file [open $::env(ECO_BASE_LAYOUT) w]

# SPARES
# A spare is free when every input is on its group's tie net and no output
# drives a net. The tie cell is free when its HI pin is open.
set free_count 0
set spare_count 0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    regexp "^(${spare_prefix}\[a-z\]+_\\d+)_" [$inst getName] -> group
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {[net_name $iterm] ne "${group}_low"} {
                set free 0
            }
        } elseif {[$iterm isOutputSignal]} {
            set net [net_name $iterm]
            if {$net ne "-" && $net ne "${group}_low"} {
                set free 0
            }
        }
    }
    puts $file "spare [$inst getName] [master_name $inst] [centre $inst] $free"
    incr spare_count
    incr free_count $free
}

# REGISTER FILE FLOPS
# The clock is followed back through buffers and inverters to its gate cell.
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match u_registers.* [$inst getName]] || ![is_flop $inst]} continue
    set clock [clock_pin $inst]
    set gate -
    set iterm $clock
    while {$iterm ne "NULL"} {
        lassign [driver_of [$iterm getNet]] kind driver
        if {$kind ne "iterm"} break
        set source [$driver getInst]
        if {[regexp {__s?dlclkp_} [master_name $source]]} {
            set gate [$source getName]
            break
        }
        set iterm [$source findITerm A]
    }
    set reset [$inst findITerm RESET_B]
    set reset_net [expr {$reset eq "NULL" ? "-" : [net_name $reset]}]
    puts $file "flop [$inst getName] [master_name $inst] [net_name $clock] $reset_net $gate [centre $inst]"
    incr flop_count
}

# DRIVERS
set net_count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lassign [driver_of $net] kind driver
    switch -- $kind {
        iterm {
            set inst [$driver getInst]
            puts $file "driver [$net getName] [$inst getName] [centre $inst]"
        }
        port {
            set box [[$block findBTerm $driver] getBBox]
            puts $file [format "driver %s %s %.3f %.3f" [$net getName] $driver \
                [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        default continue
    }
    incr net_count
}
close $file
puts "dump_base: $spare_count spares ($free_count free), $flop_count register file flops, $net_count driven nets"
