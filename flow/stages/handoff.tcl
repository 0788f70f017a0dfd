source flow/lib/stage.tcl
source scripts/handoff_liberty.tcl

# ONE MODE AND CORNER
# Each timing view is written in a session of its own: with several corners
# loaded, a fast view takes the slow corner's clock-to-output and hides hold
# misses at the top. The functional session of a corner extracts it, and the
# shift session of the same corner reads that SPEF.
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set handoff_dir $build_dir/handoff
set work_dir $build_dir/handoff_run
file mkdir $handoff_dir $work_dir
set_thread_count $thread_count
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set block [ord::get_db_block]

# NETLISTS AND ABSTRACT
# These are written before extraction, which drops the router's patches.
if {$mode eq "func" && $corner eq $setup_corner} {
    # Taps and fill have supply pins only and no simulation model, so only the
    # power-aware netlist keeps them.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
            if {![llength $signals]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $handoff_dir/$design.v
    write_verilog -include_pwr_gnd $handoff_dir/$design.pg.v
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

    # PIN FILE
    # Pins are numbered along each edge from the west or from the south, as
    # flow/trk/pins.tcl places them. A supply pin has shapes at every strap end.
    set die [$block getDieArea]
    set shapes {}
    foreach bterm [$block getBTerms] {
        set use [string tolower [$bterm getSigType]]
        set direction [string tolower [$bterm getIoType]]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMin] == [$die yMin]} {
                    set edge south
                    set along [expr {[$box xMin] + [$box xMax]}]
                } elseif {[$box yMax] == [$die yMax]} {
                    set edge north
                    set along [expr {[$box xMin] + [$box xMax]}]
                } elseif {[$box xMin] == [$die xMin]} {
                    set edge west
                    set along [expr {[$box yMin] + [$box yMax]}]
                } elseif {[$box xMax] == [$die xMax]} {
                    set edge east
                    set along [expr {[$box yMin] + [$box yMax]}]
                } else {
                    error "pin [$bterm getName] has a shape off the die edge"
                }
                lappend shapes [list $edge $along [$bterm getName] $use $direction \
                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set file [open $handoff_dir/${design}_pins.txt w]
    puts $file [format "%-16s %-7s %-9s %-5s %5s %-5s %10s %10s %10s %10s" \
        pin use direction edge order layer x_min_um y_min_um x_max_um y_max_um]
    foreach edge {south east north west} {
        set order 0
        foreach shape [lsort -integer -index 1 [lsearch -all -inline -index 0 $shapes $edge]] {
            lassign $shape edge along name use direction layer x_min y_min x_max y_max
            puts $file [format "%-16s %-7s %-9s %-5s %5d %-5s %10.3f %10.3f %10.3f %10.3f" \
                $name $use $direction $edge [incr order] $layer \
                {*}[lmap value [list $x_min $y_min $x_max $y_max] {ord::dbu_to_microns $value}]]
        }
    }
    close $file
}

# PARASITICS
if {$mode eq "func"} {
    extract_corner $corner $handoff_dir/${design}_$corner.spef
}

# MODEL CONSTRAINTS
# write_timing_model counts a clock port's driving cell into every arc of that
# clock, and the parent adds its own clock driver. The model is timed with a
# copy of the SDC that leaves out the driving cell of the clock ports.
set clock_ports {pix_clk reg_clk servo_clk}
set mode_sdc constraints/$mode.sdc
set file [open $mode_sdc]
set lines [split [read $file] \n]
close $file
set clock_drivers {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]} $line -> ports] && [lsort $ports] eq [lsort $clock_ports]} {
        lappend clock_drivers $line
    }
}
if {[llength $clock_drivers] != 1} {
    error "expected one set_driving_cell on {$clock_ports} in $mode_sdc, found [llength $clock_drivers]"
}
set model_sdc $work_dir/${mode}_model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file [join [lsearch -all -inline -exact -not $lines [lindex $clock_drivers 0]] \n]
close $file

# TIMING MODEL
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $handoff_dir/${design}_$corner.spef
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $library -cell_name $design $handoff_dir/$library.lib
liberty_supplies $handoff_dir/$library.lib $power_net $ground_net

# CLOCK DRIVER
# The driving cell is put back for a second model, which only shows what it
# adds. In functional mode every clock-to-output arc of a clock must gain the
# delay that its clock tree path gains. The shift model gives scan_clk's arcs
# and tree paths on each of the three ports alike, so there every arc must gain
# what one of the functional trees gained at this corner, and so must the tree
# path.
eval [lindex $clock_drivers 0]
write_timing_model -library_name ${library}_driven -cell_name $design $work_dir/${library}_driven.lib
set model [liberty_delays $handoff_dir/$library.lib]
set driven [liberty_delays $work_dir/${library}_driven.lib]
set gains_file $work_dir/clock_driver_$corner.txt
if {$mode ne "func"} {
    set file [open $gains_file]
    set gains [read $file]
    close $file
}
puts [format "%-10s %-9s %8s %8s %8s %8s %8s" clock arcs model_ns driven_ns added_ns added_min added_max]
set summary {}
set tree_gains {}
foreach clock $clock_ports {
    set tree [list $clock - max_clock_tree_path]
    set tree_added [expr {[dict get $driven $tree] - [dict get $model $tree]}]
    set outputs [clock_to_output $model $clock]
    set outputs_driven [clock_to_output $driven $clock]
    set added [lsort -real [lmap {pin value} $outputs {expr {[dict get $outputs_driven $pin] - $value}}]]
    set worst [tcl::mathfunc::max {*}[dict values $outputs]]
    set worst_driven [tcl::mathfunc::max {*}[dict values $outputs_driven]]
    puts [format "%-10s %-9s %8.3f %8.3f %8.3f" $clock tree [dict get $model $tree] [dict get $driven $tree] $tree_added]
    puts [format "%-10s %-9s %8.3f %8.3f %8.3f %8.3f %8.3f" $clock "[dict size $outputs] out" \
        $worst $worst_driven [expr {$worst_driven - $worst}] [lindex $added 0] [lindex $added end]]
    if {$tree_added <= 0} {
        error "$clock: the driving cell adds nothing to the model, so the SDC copy still has it"
    }
    # In shift mode scan_clk reaches each output through any of the three trees,
    # and the model's tree path mixes them, so a gain must lie within theirs.
    set allowed [expr {$mode eq "func" ? [list $tree_added] : [dict values $gains]}]
    set low [expr {[tcl::mathfunc::min {*}$allowed] - 0.002}]
    set high [expr {[tcl::mathfunc::max {*}$allowed] + 0.002}]
    set unmatched [lmap value [concat $tree_added $added] {
        expr {$value >= $low && $value <= $high ? [continue] : $value}
    }]
    if {[llength $unmatched]} {
        error "$clock: the driving cell adds [lindex $added 0] to [lindex $added end] ns to the outputs and $tree_added ns\
            to the clock tree path, and [llength $unmatched] of these lie outside the [join $allowed {, }] ns of the clock trees"
    }
    dict set tree_gains $clock $tree_added
    lappend summary [format "%.3f ns at %s" $tree_added $clock]
}
if {$mode eq "func"} {
    set file [open $gains_file w]
    puts $file $tree_gains
    close $file
}
puts "PASS handoff: $mode model at $corner without the clock ports' driving cell, which adds [join $summary {, }] to the clock tree paths and as much to each clock-to-output arc"
