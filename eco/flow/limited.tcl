source flow/lib/stage.tcl
source flow/lib/report.tcl

# The metal-only change of STATUS[10] limited, on the base's last database
# before fill. Spares are rewired by the plan, the changed nets are routed again
# and antennas are repaired with jumpers only. No cell is added, removed, moved
# or resized, which the stage checks before it writes its database.
set stage 10_eco
set eco_incremental 0
source eco/flow/apply_plan.tcl

# ROUTING
# Only the changed nets are routed, in a scratch session in which every other
# net is held as it is (scratch_route.tcl); an incremental route here moved
# neighbouring wires and their contacts.
#
# A net that only loses pins (a spare's tie net, say) is not routed again: the
# wiring that served only the lost pins is cut (prune_ties.py), and the rest
# stays as the base has it, contacts included. This frees the tracks over the
# spares' pins for the new nets. A net on a macro or a port is routed again.
set scratch $build_dir/10_eco_scratch
file delete -force $scratch
file mkdir $scratch
set pin_layer li1
set pruned {}
set cut_file [open $scratch/cut.txt w]
set pin_file [open $scratch/pins.txt w]

# Writes the shapes of ITERM, a pin that NET keeps or that left it (STATE),
# in the block's units. A cell's wire can end on a pin's met1 shape with no
# contact, and two contacts can meet only through a pin.
proc pin_shapes {file net state iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} continue
            set xs [list [$box xMin] [$box xMax]]
            set ys [list [$box yMin] [$box yMax]]
            switch $orient {
                R0 {}
                MX { set ys [lmap y $ys {expr {$height - $y}}] }
                MY { set xs [lmap x $xs {expr {$width - $x}}] }
                R180 { set xs [lmap x $xs {expr {$width - $x}}]; set ys [lmap y $ys {expr {$height - $y}}] }
                default { error "[$inst getName]: orientation $orient" }
            }
            puts $file [list $net $state "[$inst getName]/[[$iterm getMTerm] getName]" [[$box getTechLayer] getName] \
                [expr {$x0 + [tcl::mathfunc::min {*}$xs]}] [expr {$y0 + [tcl::mathfunc::min {*}$ys]}] \
                [expr {$x0 + [tcl::mathfunc::max {*}$xs]}] [expr {$y0 + [tcl::mathfunc::max {*}$ys]}]]
        }
    }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [lsort [dict keys $left]] {
    if {[dict exists $gained $name]} continue
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
    if {[lsearch -exact [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} continue
    set contacts {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] || [set via [$shape getTechVia]] eq "NULL"} continue
            if {[[$via getBottomLayer] getName] eq $pin_layer} {
                lappend contacts [$shape getViaXY]
            }
        }
    }
    # The contacts on the pins that left. A pin can also be reached on its met1
    # shape with no contact; prune_ties.py then cuts the wire that ends there,
    # and stops if a kept wire still touches a pin that left.
    foreach iterm [dict get $left $name] {
        set box [$iterm getBBox]
        foreach contact $contacts {
            lassign $contact x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                puts $cut_file "$name $x $y"
            }
        }
    }
    foreach iterm [$net getITerms] {
        pin_shapes $pin_file $name kept $iterm
    }
    foreach iterm [dict get $left $name] {
        pin_shapes $pin_file $name left $iterm
    }
    dict set pruned $name [dict get $changed $name]
}
close $cut_file
close $pin_file
set via_file [open $scratch/via_layers.txt w]
foreach via [concat [[ord::get_db_tech] getVias] [$block getVias]] {
    puts $via_file "[$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}
close $via_file
write_def $scratch/plan.def
exec python3 eco/flow/prune_ties.py --def $scratch/plan.def --cut $scratch/cut.txt --pins $scratch/pins.txt \
    --vias $scratch/via_layers.txt --tcl $scratch/prune.tcl --done $scratch/pruned.txt > $scratch/prune.log 2>@1
source $scratch/prune.tcl
set cut_nets [lsearch -all -inline -not -exact [split [exec cat $scratch/pruned.txt] \n] {}]
set pruned [dict filter $pruned script {name net} {expr {$name in $cut_nets}}]
foreach line [split [string trim [exec cat $scratch/prune.log]] \n] {
    report_line $stage "pruned_net $line"
}
mark $stage prune

set routed [dict filter $changed script {name net} {expr {![dict exists $pruned $name]}}]
foreach net [dict values $routed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
report_line $stage "spares_used [dict size $spares_used] changed_nets [dict size $changed] pruned_nets [dict size $pruned] routed_nets [dict size $routed] new_nets [expr {[llength [$block getNets]] - $nets_before}]"
write_def $scratch/patched.def

# Up to three passes. A held base net that the route cannot clear is released
# and routed again in the next pass; released_net names it in the report.
set released {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set file [open $scratch/changed_nets.txt w]
    puts $file [join [lsort [concat [dict keys $routed] $released]] \n]
    close $file
    file delete -force $scratch/routed.def $scratch/blocking.txt
    if {[catch {exec env ECO_SCRATCH=$scratch THREADS=$thread_count openroad -no_init -no_splash -exit \
            eco/flow/scratch_route.tcl > $scratch/route_$pass.log 2>@1} message]} {
        error "scratch route failed, see $scratch/route_$pass.log: $message"
    }
    if {![file exists $scratch/routed.def] || ![file exists $scratch/blocking.txt]} {
        error "scratch route did not finish, see $scratch/route_$pass.log"
    }
    mark $stage scratch_route_$pass
    set blocking [lsearch -all -inline -not -exact [split [exec cat $scratch/blocking.txt] \n] {}]
    report_line $stage "scratch_pass $pass [exec grep {^violations} $scratch/route_$pass.log]"
    if {![llength $blocking] || $pass == 3} break
    lappend released {*}$blocking
}

# Base nets that a pass released are taken with their new wires.
foreach name $released {
    set net [$block findNet $name]
    report_line $stage "released_net $name"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name $net
}
set file [open $scratch/spliced_nets.txt w]
puts $file [join [lsort [dict keys $routed]] \n]
close $file
exec python3 eco/flow/splice_wires.py --def $scratch/routed.def --nets $scratch/spliced_nets.txt \
    --tcl $scratch/wires.tcl
source $scratch/wires.tcl
mark $stage splice
foreach net [dict values $changed] {
    if {[$net getWire] eq "NULL"} {
        error "changed net [$net getName] has no wire after the splice or the cut"
    }
}
set drc_file [open $scratch/drc.rpt]
report_line $stage "drc_violations [regexp -all {violation type} [read $drc_file]]"
close $drc_file
report_line $stage "antenna_violations [check_antennas -report_file $report_dir/${stage}_antenna.txt]"

# PATCHED NETS
# Routed length per layer of each net that the plan changed
source scripts/wire_lengths.tcl
foreach name [lsort [dict keys $changed]] {
    set lengths [wire_lengths [$block findNet $name]]
    report_line $stage "patched_net $name [join [lmap {layer length} $lengths {format "%s %.1f" $layer [micron $length]}]]"
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "routing changed or added $name"
    }
}
save_stage $stage
