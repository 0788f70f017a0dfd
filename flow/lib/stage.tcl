source flow/trk/setup.tcl

proc read_views {} {
    global tech_lef cell_lef macro_lefs corners cell_lib_dir thread_count
    set_thread_count $thread_count
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
        foreach lib [macro_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Opens the database that a stage left, with parasitics estimated from placement
proc load_stage {name} {
    global build_dir rc_file dont_use
    set ::stage_start [clock milliseconds]
    read_views
    read_db $build_dir/$name.odb
    set_dont_use $dont_use
    source $rc_file
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    report_line $name "runtime_s [expr {([clock milliseconds] - $::stage_start) / 1000.0}]"
}

proc mark {name step} {
    report_line $name [format "time_s %s %.1f" $step [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

# Appends to the stage's report, which the stage truncates on its first line
proc report_line {name text} {
    global report_dir
    file mkdir $report_dir
    set mode [expr {[info exists ::reported($name)] ? "a" : "w"}]
    set ::reported($name) 1
    set file [open $report_dir/$name.txt $mode]
    puts $file $text
    close $file
    puts $text
}

proc micron {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

# Expands name[0:15] into its bits in that order
proc expand_pins {groups} {
    set names {}
    foreach group $groups {
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $group -> base first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$base\[$bit\]"
            }
        } else {
            lappend names $group
        }
    }
    return $names
}

# Instances of a master in name order, so that bank 10 follows bank 9
proc macro_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Global-route set-up of the tree stage and the global route stage. met1 gives
# up most, to leave room at the cell pins. met2 and met4 stay low: at 0.35 and
# 0.1 the global-route cells over the north banks' pin rows kept no vertical
# track and overflowed.
proc setup_global_route {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/make_tracks.tcl
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.20
    set_global_routing_layer_adjustment met3 0.10
    set_global_routing_layer_adjustment met4 0.0
}

# Extracts the routed wires for CORNER into the SPEF file SPEF
proc extract_corner {corner spef} {
    global extraction_dir extraction_rc cut_resistance
    dict for {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_dir/rules.openrcx.sky130A.[dict get $extraction_rc $corner].calibre
    write_spef $spef
}
