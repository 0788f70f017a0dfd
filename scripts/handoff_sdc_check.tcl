source flow/trk/setup.tcl
source scripts/handoff_slack.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $handoff_dir/${mode}_$corner.sdc
set failed 0

proc verdict {passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] handoff-sdc-check: $text"
    if {!$passed} {
        incr ::failed
    }
}

proc finish {} {
    if {$::failed} {
        puts "FAIL handoff-sdc-check: $::failed checks failed for $::sdc"
        exit 1
    }
    puts "PASS handoff-sdc-check: $::sdc reads and times as the project's SDC"
    exit 0
}

# NO HELPER
# The chip's session has no sign-off tool, so this one must never load its
# helper, by the text or by a source from anywhere else.
rename source handoff_source
proc source {args} {
    if {[string match */opt/signoff/* [lindex $args end]]} {
        error "sourced [lindex $args end]"
    }
    uplevel 1 [list handoff_source {*}$args]
}
if {[catch {open $sdc} file]} {
    verdict 0 "$sdc does not open"
    finish
}
set text [read $file]
close $file
set helper [regexp -all -line -inline {^.*(/opt/signoff|mean_arrival|mean_clock_arrival).*$} $text]
verdict [expr {![llength $helper]}] "$sdc names no helper ([llength $helper] lines do)"

# NETLIST AND PARASITICS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
read_verilog $handoff_dir/$design.v
link_design $design
# The unused SRAM read data and tie outputs drive nothing and have no wires.
read_spef $handoff_dir/${design}_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [lmap line [split $annotation \n] {expr {[regexp {^ (\S+)$} $line -> name] ? $name : [continue]}}]
set loaded {}
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        lappend loaded $name
        continue
    }
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            lappend loaded $name
            break
        }
    }
    $pins finish
}
verdict [expr {[regexp {Found (\d+) unannotated drivers} $annotation -> count] && $count == [llength $unannotated]
        && [regexp {Found 0 partially unannotated drivers} $annotation] && ![llength $loaded]}] \
    "$handoff_dir/${design}_$corner.spef annotates every driver with a load in $handoff_dir/$design.v,\
    [llength $unannotated] drivers without wires, [llength $loaded] of them with a load"

# CONSTRAINTS
# Any message while reading, such as a name that matches nothing, fails.
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set messages [string trim [sta::redirect_string_end]]
if {$read_failed} {
    verdict 0 "$sdc does not read: $message"
    finish
}
verdict [expr {$messages eq ""}] "$sdc reads without a message[expr {$messages eq "" ? "" : ": [lindex [split $messages \n] 0]"}]"
verdict [expr {![namespace exists ::clock_arrival] && [info commands at_mean_arrival] eq ""}] \
    "the SDC helper is not loaded after reading"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
verdict [expr {[llength $clocks] && [lsearch -not [lmap clock [all_clocks] {$clock is_propagated}] 1] < 0}] \
    "clocks {$clocks} are propagated"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set lines [split [string trim [sta::redirect_string_end]] \n]

# Spare flops are unclocked by design, so their clock pins leave the unclocked
# list, as in the placement stage's check. Any other pin in it still fails.
set spare_pins [lsearch -all -inline -regexp $lines "^ +${spare_prefix}\\S*/CLK\$"]
set lines [lsearch -all -inline -not -regexp $lines "^ +${spare_prefix}\\S*/CLK\$"]
set lines [lsearch -all -inline -not -exact $lines "Warning: There are [llength $spare_pins] unclocked register/latch pins."]
set problems [string trim [join $lines \n]]
verdict [expr {$problems eq ""}] "check_setup is clean, [llength $spare_pins] unclocked spare flops aside[expr {$problems eq "" ? "" : ": [lindex [split $problems \n] 0]"}]"

# SLACK
# Each figure must equal what the project's SDC gave on the routed database.
set expected {}
if {[catch {open $handoff_dir/${design}_slack.txt} file]} {
    verdict 0 "$handoff_dir/${design}_slack.txt does not open"
    finish
}
while {[gets $file line] >= 0} {
    lassign $line line_mode line_corner name value
    if {$line_mode eq $mode && $line_corner eq $corner} {
        dict set expected $name $value
    }
}
close $file
if {[catch {sdc_slacks} figures]} {
    verdict 0 "no slack at $corner: $figures"
    finish
}
puts [format "%-14s %10s %10s" figure project handoff]
set differ {}
dict for {name value} $figures {
    set project none
    if {[dict exists $expected $name]} {
        set project [dict get $expected $name]
    }
    puts [format "%-14s %10s %10.4f" $name $project $value]
    if {![string is double -strict $project] || abs($project - $value) > 0.0001} {
        lappend differ $name
    }
}
verdict [expr {[dict size $expected] == [dict size $figures] && ![llength $differ]}] \
    "worst setup [format %.4f [dict get $figures setup]] ns and hold [format %.4f [dict get $figures hold]] ns at $corner,\
    [llength $differ] of [dict size $figures] figures differ from the project's SDC"
finish
