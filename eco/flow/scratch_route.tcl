# Routes the change's nets in a scratch session in which every other net is
# held: each is made special, with its routed shapes as special wires, so the
# router can neither move nor rip it. The session reads the DEF that the change
# stage wrote with the change's nets unrouted (a database read here made the
# router crash, a DEF does not), and writes a DEF from which the change stage
# takes back the new wiring of the change's nets alone.
#
# ECO_SCRATCH names the folder with patched.def and changed_nets.txt.
source flow/trk/setup.tcl
set scratch $::env(ECO_SCRATCH)
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $scratch/patched.def
set block [ord::get_db_block]

set file [open $scratch/changed_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the scratch DEF"
    }
    # a base net released by an earlier pass keeps its wires in the DEF
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set routed($name) 1
}

# HELD NETS
# A via keeps its master and origin, a wire segment its box. odb's path
# iterator gives segments and vias; the patches (RECT) come from the DEF.
exec python3 eco/flow/splice_wires.py --def $scratch/patched.def --nets $scratch/changed_nets.txt \
    --rects $scratch/held_rects.txt
set held_nets 0
set held_shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists routed([$net getName])]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set held_wire([$net getName]) $swire
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr held_shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
set file [open $scratch/held_rects.txt]
while {[gets $file line] >= 0} {
    lassign $line name layer x1 y1 x2 y2
    odb::dbSBox_create $held_wire($name) [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
    incr held_shapes
}
close $file
puts "held_nets $held_nets held_shapes $held_shapes routed_nets [llength $names]"

# ROUTE
# The change's nets take met1 to met3. With no met4 hop, each net's driver is
# joined to its gates at every layer, so its diffusion guards them against
# antenna charge: trial t26 on met1 to met4 left a met3 side-area ratio of 529
# (bar 400) behind a met4 hop that jumpers did not mend. The session has no
# constraints, so the clock net that the change extends is routed as a signal. Held nets that the
# route leaves in a violation (a spare's pin under base wires, say) are named
# in blocking.txt; the change stage then releases them for another pass.
set_routing_layers -signal [lindex $signal_layers 0]-met3
global_route -congestion_report_file $scratch/congestion.rpt
detailed_route -output_drc $scratch/drc.rpt -droute_end_iter 24 -verbose 1
set file [open $scratch/drc.rpt]
set report [read $file]
close $file
set blocking {}
foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![info exists routed($name)] && $name ni $blocking} {
        lappend blocking $name
    }
}
set file [open $scratch/blocking.txt w]
puts -nonewline $file [join $blocking \n]
close $file
puts "violations [regexp -all {violation type} $report] blocking [llength $blocking]"

# ANTENNAS
# Jumpers only, since a diode would be a new cell.
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $scratch/antenna.txt] == 0} break
    repair_antennas -jumper_only
    detailed_route -output_drc $scratch/drc.rpt -droute_end_iter 64 -verbose 1
    puts "antenna_round $round"
}
write_def $scratch/routed.def
