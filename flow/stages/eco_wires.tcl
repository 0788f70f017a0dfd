source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/long_nets.tcl
source flow/lib/eco_route.tcl
source flow/trk/eco.tcl

# WIRE ROUND
# The last ECO round edits only nets that break a limit on their own extracted
# wires, and nothing that it adds is sized on an estimate. The two rounds
# before it run repair_design, which buffers on Steiner estimates, so the
# second round's new nets were never checked on a routed wire: in run r16 a
# repeater that round put south of reference bank 1 drove a correlator gate
# enable to eight gate cells north of the bank, routed round it, and reached
# 1.194 ns of slew at ss (1.0 ns bar). An SRAM output that detailed routing had
# taken 680 um round a loop for a 20 um connection carried 139 fF against its
# 27.6 fF limit, and no round's repair buffers a macro's output.
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
eco_open $from $stage before
set block [ord::get_db_block]

# The incremental global route takes only nets that change after it starts.
global_route -start_incremental -resistance_aware
set bare [lmap net [$block getNets] {
    expr {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] ? [continue] : $net}
}]
if {[llength $bare]} {
    error "[llength $bare] nets of $from have no routed wire, starting with [[lindex $bare 0] getName]"
}

# SLEW ON THE ROUTED WIRE
# Drivers are sized up on the extracted wire, or a repeater goes halfway along
# it, to the second round's bar.
repair_long_nets $stage $eco_long_net_slew

# MACRO OUTPUTS
# Each macro output over its capacitance limit at any corner gets a buffer just
# outside the macro beside the pin, which then drives the net's loads.
proc cap_violations {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set section ""
    set pins {}
    foreach line $lines {
        if {$line in {"max slew" "max capacitance"}} {
            set section $line
        } elseif {[regexp {^\s*$|^Pin\s+Limit|^-+$} $line]} {
            continue
        } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
            if {$section eq "max capacitance"} {
                lappend pins $pin
            }
        } else {
            error "unparsed line in $file: $line"
        }
    }
    return $pins
}
set capped [lsort -unique [cap_violations $report_dir/${stage}_drv_before.txt]]
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
        if {$pin ni $capped} continue
        lassign [iterm_dbu $iterm] x y
        set step [dbu 5.0]
        if {$y >= [$box yMax] - $step} {
            set y [expr {[$box yMax] + $step}]
        } elseif {$y <= [$box yMin] + $step} {
            set y [expr {[$box yMin] - $step}]
        } elseif {$x <= [$box xMin] + $step} {
            set x [expr {[$box xMin] - $step}]
        } else {
            set x [expr {[$box xMax] + $step}]
        }
        set net [$iterm getNet]
        set name [format "macro_out_%d_" [incr macro_buffers]]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $eco_macro_out_buffer \
            -location [list [micron $x] [micron $y]] -buffer_name $name -net_name ${name}out
        report_line $stage [format "macro_output %s net %s buffer %s at %.1f %.1f" $pin [$net getName] $name [micron $x] [micron $y]]
        set capped [lsearch -all -inline -exact -not $capped $pin]
    }
}
# A standard cell's output over its limit is left to the slew repair above.
report_line $stage "macro_output_buffers $macro_buffers other_capacitance_violations [llength $capped] [join $capped { }]"

eco_legalize_and_route $stage before
save_stage $stage
