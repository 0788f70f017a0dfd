proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc is_flop {inst} {
    global scan_flops
    foreach {plain scan} $scan_flops {
        if {[regexp "__(${plain}|${scan})_\\d+\$" [master_name $inst]]} {
            return 1
        }
    }
    return 0
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [master_name $inst]]
}

proc clock_pin {inst} {
    foreach name {CLK CLK_N} {
        if {[set iterm [$inst findITerm $name]] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# {iterm ITERM}, {port NAME} or nothing
proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {}
}

# Sink pins and output ports of a net, seen through buffers
proc loads_of {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $ports]
}

# The clock port behind buffers, inverters and clock gates, or nothing
proc clock_domain {inst} {
    set iterm [clock_pin $inst]
    while {$iterm ne "NULL"} {
        lassign [driver_of [$iterm getNet]] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "iterm"} {
            return ""
        }
        set source [$driver getInst]
        if {[regexp {__s?dlclkp_} [master_name $source]]} {
            set iterm [$source findITerm CLK]
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} [master_name $source]]} {
            set iterm [$source findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage takes a constant (a reset synchronizer), a reset
# port or a register of another clock straight into D, buffers aside.
proc is_first_stage {inst domain} {
    set iterm [$inst findITerm D]
    while 1 {
        lassign [driver_of [$iterm getNet]] kind driver
        if {$kind eq "port"} {
            return [regexp {_rst_n$} $driver]
        }
        if {$kind ne "iterm"} {
            return 0
        }
        set source [$driver getInst]
        if {![is_buffer $source]} break
        set iterm [$source findITerm A]
    }
    if {[regexp {__conb_} [master_name $source]]} {
        return 1
    }
    return [expr {[is_flop $source] && [clock_domain $source] ne $domain}]
}

proc flops_by_domain {} {
    set domains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flop $inst]} {
            dict lappend domains [clock_domain $inst] $inst
        }
    }
    return $domains
}

# The flops of chain k in shift order from scan_in[k], and the ports that its
# last flop drives
proc walk_chain {index} {
    global scan_in_port
    set bterm [[ord::get_db_block] findBTerm "$scan_in_port\[$index\]"]
    set net [$bterm getNet]
    set flops {}
    set seen {}
    while {$net ne "NULL"} {
        lassign [loads_of $net] pins ports
        set next {}
        foreach iterm $pins {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1 || [dict exists $seen [[lindex $next 0] getName]]} break
        set flop [lindex $next 0]
        dict set seen [$flop getName] 1
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    return [list $flops $ports]
}

# For each dout1 pin of a macro, the register that takes it within three gates
# and the gates between them, as {pin cells flop}
proc read_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set paths [list [list [$iterm getNet] {}]]
        for {set level 0} {$level < 3 && [llength $paths]} {incr level} {
            set next {}
            foreach path $paths {
                lassign $path net cells
                lassign [loads_of $net] pins
                foreach load $pins {
                    set cell [$load getInst]
                    if {[is_flop $cell]} {
                        lappend found [list $iterm $cells $cell]
                        continue
                    }
                    if {[[$cell getMaster] isBlock]} continue
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [concat $cells [list $cell]]]
                        }
                    }
                }
            }
            set paths $next
        }
    }
    return $found
}

# Buffers that a net passes through on its way to its loads
proc buffers_on {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend found $inst
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# SPARES
proc is_spare {inst} {
    return [string match "$::spare_prefix*" [$inst getName]]
}

# Cells of one spare group, as {master count ...}
proc spare_mix {kind} {
    set mix [dict create {*}$::spare_common]
    if {$kind eq "control"} {
        dict for {master count} $::spare_control_extra {
            dict incr mix $master $count
        }
    }
    return $mix
}

# The centres of a spare region's unit flops in database units, within its
# band south of the reference banks or in the read channel between their rows,
# and the band as {left bottom right top}
proc spare_region_points {region} {
    global ref_bank_master macro_halo
    set settings [dict get $::spare_regions $region]
    set banks [lmap macro [macro_instances $ref_bank_master] {$macro getBBox}]
    set halo [dbu $macro_halo]
    set core [[ord::get_db_block] getCoreArea]
    set band [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    switch [expr {[dict exists $settings band] ? [dict get $settings band] : ""}] {
        south {
            lset band 3 [expr {[tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]] - $halo}]
        }
        channel {
            set band [list [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]] \
                [expr {[tcl::mathfunc::min {*}[lmap box $banks {$box yMax}]] + $halo}] \
                [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]] \
                [expr {[tcl::mathfunc::max {*}[lmap box $banks {$box yMin}]] - $halo}]]
        }
    }
    lassign $band left bottom right top
    set points {}
    set units [expr {[dict exists $settings units] ? [dict get $settings units] : {}}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^([^.]+)\.} [$inst getName] -> unit] || $unit ni $units || ![is_flop $inst]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            lappend points [list $x $y]
        }
    }
    return [list $points $band]
}

# The box of a spare region: its flops' box, or its band where it has no units
proc spare_region_box {region} {
    lassign [spare_region_points $region] points band
    if {![llength $points]} {
        return $band
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The centre of a unit's flops, in database units
proc unit_centre {unit} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "$unit.*" [$inst getName]] || ![is_flop $inst]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
