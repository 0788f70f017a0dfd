source flow/lib/stage.tcl

set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
set check [expr {$report eq "" ? "check-clock" : "check-clock-report"}]
set insertion_limit 3.5
source flow/trk/clock.tcl
set insertion_budget $clock_latency_budget
set skew_limit 0.6
set skew_budget $clock_skew_budget
set gates {u_cg_ingest u_cg_banks u_cg_corr u_cg_peak}

proc fail {text} {
    puts "FAIL $::check: $::corner $text"
    exit 1
}

# DESIGN AT ONE CORNER
if {![file exists $database]} {
    fail "$database does not exist"
}
set_thread_count 2
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
read_db $database
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted; before routing the wires are estimated from placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file rootname $database]_$corner.spef
    extract_corner $corner $spef
    read_spef $spef
    set parasitics extracted
} else {
    source $rc_file
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# A sink's clock pin is traced back to the port. The result is the regional gate
# passed, or ungated, and the number of single-input cells below that gate. A
# gate's clones (u_cell_1 and so on) count for the gate, as u_cell does.
proc trace {iterm} {
    set group ungated
    set buffers 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        if {[llength [$net getBTerms]]} {
            return [list $group $buffers]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        if {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} {
            if {$group eq "ungated"} {
                set group [lindex [split [$driver getName] ./] 0]
            }
            set iterm [$driver findITerm CLK]
            continue
        }
        set inputs [lmap candidate [$driver getITerms] {
            expr {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" ? $candidate : [continue]}
        }]
        if {[llength $inputs] != 1} break
        if {$group eq "ungated"} {
            incr buffers
        }
        set iterm [lindex $inputs 0]
    }
    return [list lost $buffers]
}

# SINKS
# Every flop and SRAM clock pin that pix_clk reaches, with the arrival of its rising edge
set sinks [all_registers -clock pix_clk -clock_pins]
if {![llength $sinks]} {
    fail "pix_clk reaches no register in $database"
}
set macro_pins 0
set unbuffered 0
foreach group [concat ungated $gates lost] {
    set latencies($group) {}
}
foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macro_pins
    }
    lassign [trace $iterm] group buffers
    if {$buffers == 0} {
        incr unbuffered
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    lappend latencies($group) $arrival
}
set macro_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {$macro_pins != 2 * $macro_count} {
    fail "$macro_pins SRAM clock pins among the sinks, expected [expr {2 * $macro_count}]"
}
if {[llength $latencies(lost)]} {
    fail "[llength $latencies(lost)] sinks trace to no port"
}
foreach group [array names latencies] {
    if {$group ni [concat ungated $gates lost]} {
        fail "[llength $latencies($group)] sinks below $group, which is none of the four gates"
    }
}

# Before clock tree synthesis the port and the gates drive their sinks directly.
if {$unbuffered} {
    fail "clock tree not built: $unbuffered of [llength $sinks] sinks have no buffer between them and pix_clk or their gate"
}

proc spread {values} {
    set values [lsort -real $values]
    return [list [lindex $values 0] [lindex $values end]]
}

# INSERTION DELAY AND SKEW
# Skew is the spread of the late arrivals over all sinks, the same derate on each.
set all [concat {*}[lmap group [concat ungated $gates] {set latencies($group)}]]
lassign [spread $all] earliest latest
set skew [expr {$latest - $earliest}]
puts [format "%s: %s %d sinks (%d SRAM clock pins), parasitics %s, latency %.3f to %.3f ns" \
    $check $corner [llength $all] $macro_pins $parasitics $earliest $latest]

if {$report eq ""} {
    set failed 0
    foreach {figure value limit budget} [list insertion $latest $insertion_limit $insertion_budget skew $skew $skew_limit $skew_budget] {
        set text [format "%s %s %.3f ns, limit %.1f, budget %.1f (%s) in %s" $corner $figure $value $limit $budget \
            [expr {$value <= $budget ? "within budget" : "over budget"}] $database]
        if {$value > $limit} {
            puts "FAIL $check: $text"
            set failed 1
        } else {
            puts "PASS $check: $text"
        }
    }
    exit $failed
}

# REGIONAL REPORT
# The enable slack is the worst setup and hold check over the GATE pins of the
# gate's cells (u_cell and its clones u_cell_1, u_cell_2 and so on).
# Each corner adds its table to the report, which is also printed.
foreach inst [$block getInsts] {
    if {[regexp {^(.+)\.u_cell(_[1-9][0-9]*)?$} [$inst getName] -> owner] && $owner in $gates} {
        lappend cells($owner) [$inst getName]
    }
}
set lines [list "corner $corner, $database, parasitics $parasitics" \
    [format "%-12s %5s %6s %9s %9s %9s %10s %10s" region cells sinks min_ns max_ns skew_ns setup_ns hold_ns]]
set failed 0
foreach group [concat ungated $gates] {
    if {![llength $latencies($group)]} {
        fail "$group clocks no sink"
    }
    lassign [spread $latencies($group)] low high
    set count -
    set setup -
    set hold -
    if {$group ne "ungated"} {
        if {![info exists cells($group)]} {
            fail "$group has no gating cell"
        }
        set count [llength $cells($group)]
        set setup {}
        set hold {}
        foreach name $cells($group) {
            set pin [get_pins $name/GATE]
            set late [get_property $pin slack_max]
            set early [get_property $pin slack_min]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                fail "no enable check at $name"
            }
            lappend setup $late
            lappend hold $early
        }
        set setup [tcl::mathfunc::min {*}$setup]
        set hold [tcl::mathfunc::min {*}$hold]
        if {$setup < 0 || $hold < 0} {
            set failed 1
        }
        set setup [format %.3f $setup]
        set hold [format %.3f $hold]
    }
    lappend lines [format "%-12s %5s %6d %9.3f %9.3f %9.3f %10s %10s" $group $count [llength $latencies($group)] \
        $low $high [expr {$high - $low}] $setup $hold]
}
lappend lines [format "%-12s %5s %6d %9.3f %9.3f %9.3f" all - [llength $all] $earliest $latest $skew]
set file [open $report a]
foreach line $lines {
    puts $file $line
    puts "$check: $line"
}
close $file
if {$failed} {
    fail "negative enable slack at a gate"
}
puts "PASS $check: $corner enable slack met at the four gates"
