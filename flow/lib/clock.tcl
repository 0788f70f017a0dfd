proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

# Removes the first STEPS single-load delay buffers that the tree builder put
# upstream of PIN, and moves their loads to their input nets
proc trim_delay_chain {pin_name steps} {
    set net [[[ord::get_db_block] findITerm $pin_name] getNet]
    while {$steps > 0} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set upstream [[input_iterm $inst] getNet]
        if {[string match delaybuf_* [$inst getName]] && [llength [$net getITerms]] == 2} {
            foreach load [$net getITerms] {
                if {$load ne $driver} {
                    $load disconnect
                    $load connect $upstream
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr steps -1
        }
        set net $upstream
    }
}

# The clock gate or port above a sink, through the tree's buffers
proc sink_domain {iterm} {
    set net [$iterm getNet]
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[input_iterm $inst] getNet]
    }
    return [$net getName]
}

# Late arrival range at ss of the flop and SRAM clock pins under each gate
proc report_clock_sinks {name} {
    global report_dir
    sta::find_timing
    set file [open $report_dir/${name}_clock_sinks.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
        set block_cell [[$inst getMaster] isBlock]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {CLK clk0 clk1}} continue
            set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
            if {$arrival eq ""} continue
            if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
                puts $file [format "gate %s %.3f" [$iterm getName] $arrival]
                continue
            }
            set domain [sink_domain $iterm]
            if {$block_cell} { append domain " sram" }
            if {![info exists low($domain)]} {
                set low($domain) $arrival
                set high($domain) $arrival
                set count($domain) 0
            }
            incr count($domain)
            set low($domain) [expr {min($low($domain), $arrival)}]
            set high($domain) [expr {max($high($domain), $arrival)}]
        }
    }
    foreach domain [lsort [array names low]] {
        puts $file [format "%-24s sinks %5d late_arrival_ns %.3f .. %.3f" $domain $count($domain) $low($domain) $high($domain)]
    }
    close $file
}
