# Clock arrivals for the integration notes: for each functional clock, the
# earliest and latest late arrival of its rising edge at the register and SRAM
# clock pins that it reaches, and the mean that the port budgets count from
# (the SDC helper's mean_clock_arrival), at one corner on the routed database
# and the SPEF that the final stage extracted for that corner.
#   CLOCK_DB      routed database
#   CLOCK_SPEF    its SPEF for the corner
#   CLOCK_CORNER  Liberty corner, such as ss_100C_1v60
#   CLOCK_TABLE   text file that the table is appended to
source flow/lib/stage.tcl

set corner $::env(CLOCK_CORNER)
foreach name {CLOCK_DB CLOCK_SPEF} {
    if {![file exists $::env($name)]} {
        puts "FAIL clock-table: $::env($name) does not exist"
        exit 1
    }
}
set_thread_count 2
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

set lines [list "corner $corner, $::env(CLOCK_DB), SPEF $::env(CLOCK_SPEF)" \
    [format "%-10s %6s %9s %9s %9s" clock sinks min_ns max_ns mean_ns]]
foreach clock {pix_clk reg_clk servo_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "FAIL clock-table: no arrival at [get_full_name $pin]"
            exit 1
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        puts "FAIL clock-table: $clock reaches no register"
        exit 1
    }
    set arrivals [lsort -real $arrivals]
    set mean [mean_clock_arrival $clock]
    if {![string is double -strict $mean]} {
        puts "FAIL clock-table: no mean arrival for $clock"
        exit 1
    }
    lappend lines [format "%-10s %6d %9.3f %9.3f %9.3f" $clock [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] $mean]
}
set file [open $::env(CLOCK_TABLE) a]
foreach line $lines {
    puts $file $line
    puts "clock-table: $line"
}
close $file
