source flow/lib/stage.tcl
source scripts/handoff_slack.tcl

# ONE MODE AND CORNER
# Sign-off times each mode and corner in a session of its own, and the SDC
# helper picks each clock's reference pin in that session, so the pins can
# differ from corner to corner. The hand-off SDC is written the same way.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff
set project_sdc constraints/$mode.sdc
set_thread_count $thread_count
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $handoff_dir/${design}_$corner.spef

# PROJECT SDC
set ::clock_tree_built 1
read_sdc $project_sdc
set_propagated_clock [all_clocks]

# REFERENCE PINS
# The helper keeps the pin that it gave each call of at_mean_arrival.
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    dict lappend references $clock $label
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[lsort [dict keys $references]] ne $clocks} {
    error "$project_sdc: at_mean_arrival gave reference pins for {[dict keys $references]}, not for every clock of {$clocks}"
}
dict for {clock labels} $references {
    if {[llength [lsort -unique $labels]] != 1} {
        error "$project_sdc: at_mean_arrival gave $clock more than one reference pin: $labels"
    }
}

# HAND-OFF SDC
# The project's SDC with the helper taken out: its source line becomes a table
# of the reference pins, and every at_mean_arrival call reads the table.
set file [open $project_sdc]
set text [read $file]
close $file
set lines {}
foreach clock $clocks {
    set label [lindex [dict get $references $clock] 0]
    set pin [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $label]]
    if {[llength $pin] != 1} {
        error "reference pin $label of $clock is not found by name"
    }
    lappend lines [format "set reference_pin(%s) \[get_pins {%s}\] ;# %.3f to %.3f ns" $clock \
        [string map {[ \\[ ] \\]} $label] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set table [join [list \
    "# PORT REFERENCES" \
    "# Written from the routed database and its $corner SPEF. Each clock's port" \
    "# budgets count from the clock pin of the register nearest its mean arrival" \
    "# at this corner, which holds only on the routed tree, so the clocks are" \
    "# propagated. The figures are the pin's early and late rising arrival." \
    "set_propagated_clock \[all_clocks\]" {*}$lines] \n]
set count [regsub -all -line {^source /opt/signoff/sdc\.tcl$} $text $table text]
if {$count != 1} {
    error "$project_sdc: expected one line 'source /opt/signoff/sdc.tcl', found $count"
}
regsub -all {\[at_mean_arrival (\$?\w+)\]} $text {[list -clock \1 -reference_pin $reference_pin(\1)]} text
if {[regexp -line {^.*(signoff|mean_arrival).*$} $text line]} {
    error "$project_sdc: the hand-off copy still calls the helper: $line"
}
set handoff_sdc $handoff_dir/${mode}_$corner.sdc
set file [open $handoff_sdc w]
puts -nonewline $file $text
close $file
puts "handoff-sdc: $handoff_sdc with the reference pins"
puts [join $lines \n]

# SLACK
# The read-back must time the hand-off SDC to the same figures.
set figures [sdc_slacks]
set slack_file $handoff_dir/${design}_slack.txt
set header [expr {![file exists $slack_file]}]
set file [open $slack_file a]
if {$header} {
    puts $file [format "%-6s %-14s %-14s %9s" mode corner figure slack_ns]
}
foreach {name value} $figures {
    puts $file [format "%-6s %-14s %-14s %9.4f" $mode $corner $name $value]
}
close $file
puts "PASS handoff-sdc: $handoff_sdc written, [format %.4f [dict get $figures setup]] ns setup and\
    [format %.4f [dict get $figures hold]] ns hold with $project_sdc"
