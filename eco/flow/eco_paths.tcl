# Worst setup and hold slack at every pin of the spares that the change uses,
# on the change's final database with the final stage's parasitics of one
# corner. ECO_DB is the database, ECO_PLAN the plan (its eco_connect lines
# name the used spares), ECO_CORNER the corner.
source flow/lib/stage.tcl
set database $::env(ECO_DB)
set corner $::env(ECO_CORNER)
set spef [file rootname $database]_$corner.spef
foreach file [list $database $spef $::env(ECO_PLAN)] {
    if {![file exists $file]} {
        puts "FAIL eco-paths: $file does not exist"
        exit 1
    }
}
set_thread_count 2
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
read_db $database
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set file [open $::env(ECO_PLAN)]
set pins {}
foreach line [split [read $file] \n] {
    if {[regexp {^eco_(?:re)?connect (\S+) (\S+)} $line -> inst pin] && "$inst/$pin" ni $pins} {
        lappend pins $inst/$pin
    }
}
close $file
set worst_setup 1e9
set worst_hold 1e9
foreach name $pins {
    set pin [get_pins $name]
    if {$pin eq ""} {
        puts "FAIL eco-paths: no pin $name"
        exit 1
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "eco_path %-34s %-8s setup %8s hold %8s" $name $corner $setup $hold]
    if {[string is double -strict $setup]} {set worst_setup [expr {min($worst_setup, $setup)}]}
    if {[string is double -strict $hold]} {set worst_hold [expr {min($worst_hold, $hold)}]}
}
puts "eco_paths $corner pins [llength $pins] worst_setup $worst_setup worst_hold $worst_hold"
