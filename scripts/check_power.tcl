source flow/trk/setup.tcl
source flow/lib/clock.tcl
source flow/lib/clock_power.tcl
package require json

set corner $::env(POWER_CORNER)
set database $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set netlist $::env(POWER_NETLIST)
set scope $::env(POWER_SCOPE)
set window $::env(POWER_WINDOW)
set limit 0.18
set paused_limit_mw 4.5
set clock_limit_mw 15.0
set missing_limit 0.01

proc fail {text} {
    puts "FAIL check-power-ratio: $text"
    exit 1
}

# ROUTED BLOCK
set runs {workload POWER_WORKLOAD paused POWER_PAUSED paused_window POWER_PAUSED_WINDOW}
foreach file [concat $database $spef [lmap {run variable} $runs {set ::env($variable)}]] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}
set_thread_count $thread_count
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
read_db $database
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Drivers without parasitics are those of nets with no load, such as unused tie outputs.
with_output_to_variable parasitics {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unextracted]} {
    fail "no parasitic annotation report for $spef"
}
set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
puts "check-power-ratio: $spef gives parasitics to [expr {$drivers - $unextracted}] of $drivers output pins"

# Outputs on no net or on a net without a load (spare cells, unused tie
# outputs) have no wire to extract, and are counted apart.
set unloaded 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] < 2 && ![llength [$net getBTerms]])} {
            incr unloaded
        }
    }
}
puts "check-power-ratio: $unloaded output pins drive no load"
if {$unextracted - $unloaded > $missing_limit * $drivers} {
    fail "$spef gives no parasitics to [expr {$unextracted - $unloaded}] of $drivers output pins that drive a load"
}

# Instances with signal pins, the fill and tap cells left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
        if {![llength $signals]} {
            dict set physical [$master getName] 1
        }
    }
}
set block [ord::get_db_block]
set instances 0
set gates {u_cg_ingest u_cg_banks u_cg_corr u_cg_peak}
foreach gate $gates {
    set gate_cells($gate) {}
}
foreach inst [$block getInsts] {
    if {[regexp {^(.+)\.u_cell(_[1-9][0-9]*)?$} [$inst getName] -> owner] && $owner in $gates} {
        lappend gate_cells($owner) [$inst getName]
    }
}
set all_cells [concat {*}[lmap gate $gates {set gate_cells($gate)}]]
set classes [clock_tree_classes]
foreach inst [$block getInsts] {
    if {![dict exists $physical [[$inst getMaster] getName]]} {
        incr instances
    }
}

# Total power of the named instances at the analysed corner
proc cell_power {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]}]
    }
    return $total
}

# POWER OF EACH RUN
# Standard cells are the sequential, combinational and clock groups; the SRAM
# macros are left out. Each SAIF holds every pin of the netlist, so it replaces
# the activities of the one before.
set problems {}
foreach {run variable} $runs {
    set saif $::env($variable)
    read_saif -scope $scope $saif
    set report [file rootname $saif].annotation.txt
    report_activity_annotation -report_unannotated > $report
    set file [open $report]
    set annotation [read $file]
    close $file
    if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
        fail "no annotation report for $saif"
    }

    # The unannotated pins follow the totals, one a line. Unconnected pins, such as
    # the unused output of a tie cell, have no net in the SAIF.
    set unconnected 0
    set bare {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s*(\S+)/([^/\s]+)$} $line -> name pin]} {
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            incr unconnected
        } else {
            dict lappend bare $name $inst
        }
    }
    set some 0
    set none 0
    dict for {name insts} $bare {
        set connected 0
        set inst [lindex $insts 0]
        if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
                incr connected [expr {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}}]
            }
        }
        if {[llength $insts] >= $connected} {
            incr none
        } else {
            incr some
        }
    }
    puts [format "check-power-ratio: %-13s %d of %d pins annotated, %d unannotated are unconnected" \
        $run $annotated [expr {$annotated + $missing}] $unconnected]
    puts [format "check-power-ratio: %-13s %d of %d instances with activity on every connected pin, %d on some, %d on none" \
        $run [expr {$instances - $some - $none}] $instances $some $none]
    if {$missing - $unconnected > $missing_limit * ($annotated + $missing)} {
        fail "$saif gives activity to $annotated pins only, $missing have none"
    }

    report_power -format json -digits 6 > [file rootname $saif].power.json
    set file [open [file rootname $saif].power.json]
    set groups [json::json2dict [read $file]]
    close $file
    set cells 0.0
    foreach group {Sequential Combinational Clock} {
        set cells [expr {$cells + [dict get $groups $group total]}]
    }
    set power($run) $cells
    set clock_total($run) [dict get $groups Clock total]

    # Clock cells by class, in a table beside the run's power report
    set file [open [file rootname $saif].clock_power.txt w]
    report_clock_power $file "clock cells by class, $run run, $corner, [file tail $spef]" $classes
    close $file
    set file [open [file rootname $saif].clock_power.txt]
    foreach line [lrange [split [read $file] "\n"] 2 end-1] {
        puts [format "check-power-ratio: %-13s clock %s" $run [string trim $line]]
    }
    close $file
    puts [format "check-power-ratio: %-13s standard cells %7.3f mW (clock %.3f mW), macros %7.3f mW left out" \
        $run [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Clock total]}] [expr {1e3 * [dict get $groups Macro total]}]]

    # Share of pix_clk edges that pass each gate, in the simulation and in the analysis.
    # OpenSTA can hold a gated clock below its annotation, to its own estimate of
    # the enable, which understates that region's clock power. A gate's clones
    # share its enable and clock, so the netlist simulation must pass the same
    # edges at each of them as at u_cell. A cell missing from the SAIF, as in an
    # activity taken from RTL, is left to the analysis' own estimate, so it fails.
    set file [open $saif]
    set text [read $file]
    close $file
    set count {\(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)}
    if {![regexp "\\(pix_clk $count" $text -> edges] || $edges == 0} {
        fail "$saif has no pix_clk edges"
    }
    set clock [lindex [get_property [get_ports pix_clk] activity] 0]
    set shares {}
    set notes {}
    foreach gate $gates {
        if {![llength $gate_cells($gate)]} {
            lappend shares "$gate no gating cell"
            continue
        }
        set simulated {}
        set analysis {}
        set missing {}
        foreach name $gate_cells($gate) {
            set begin [string first "(INSTANCE $name\n" $text]
            set end [string first "(INSTANCE" $text [expr {$begin + 1}]]
            set entry [string range $text $begin [expr {$end < 0 ? "end" : $end}]]
            if {$begin < 0 || ![regexp "\\(GCLK $count" $entry -> passed]} {
                lappend missing $name
                continue
            }
            set share [expr {100.0 * $passed / $edges}]
            set analysed [expr {100.0 * [lindex [get_property [get_pins $name/GCLK] activity] 0] / $clock}]
            dict set simulated $name $share
            dict set analysis $name $analysed
            if {abs($analysed - $share) > 2} {
                lappend notes [format "note: the analysis clocks %s at %.1f%% of pix_clk edges in the %s run, the simulation at %.1f%%" \
                    $name $analysed $run $share]
            }
        }
        if {![dict size $simulated]} {
            lappend shares "$gate not simulated as a gate"
            continue
        }
        foreach name $missing {
            lappend problems "$name of $gate is not simulated as a gate in the $run run"
        }
        set values [lsort -real [dict values $simulated]]
        set low [lindex $values 0]
        set high [lindex $values end]
        if {$high - $low > 1} {
            lappend problems [format "the cells of %s pass %.1f%% to %.1f%% of pix_clk edges in the %s run, not the same share" \
                $gate $low $high $run]
        }
        set analysed [lsort -real [dict values $analysis]]
        lappend shares [format "%s %.1f%% (analysis %.1f%% to %.1f%%, %d cells)" $gate $high \
            [lindex $analysed 0] [lindex $analysed end] [llength $gate_cells($gate)]]
    }
    puts "check-power-ratio: $run gates open [join $shares {, }]"
    puts [format "check-power-ratio: %-13s gating cells %.3f mW in all, %s" $run [expr {1e3 * [cell_power $all_cells]}] \
        [join [lmap gate $gates {format "%s %.3f mW" $gate [expr {1e3 * [cell_power $gate_cells($gate)]}]}] {, }]]
    foreach note $notes {
        puts "check-power-ratio: $note"
    }
}

# RATIO
# The paused run begins with a capture, whose gates are open. The judged figure
# is the window after it, where tracking is paused and no capture is pending.
set whole [expr {$power(paused) / $power(workload)}]
set ratio [expr {$power(paused_window) / $power(workload)}]
puts [format "check-power-ratio: the whole paused run, its capture included, is %.1f%% of full load" [expr {100 * $whole}]]
set figure [format "paused %.1f%% of full load (at most %.0f%%), standard cells of %s at %s with propagated clocks and %s, paused run from sweep %s, Verilator SAIF of %s" \
    [expr {100 * $ratio}] [expr {100 * $limit}] $database $corner [file tail $spef] $window $netlist]
set figure [format "%s; paused %.3f mW (at most %.1f), clock at full load %.3f mW (at most %.1f)" $figure \
    [expr {1e3 * $power(paused_window)}] $paused_limit_mw [expr {1e3 * $clock_total(workload)}] $clock_limit_mw]
if {1e3 * $power(paused_window) > $paused_limit_mw} {
    lappend problems [format "paused standard-cell power %.3f mW is over %.1f mW" [expr {1e3 * $power(paused_window)}] $paused_limit_mw]
}
if {1e3 * $clock_total(workload) > $clock_limit_mw} {
    lappend problems [format "clock power at full load %.3f mW is over %.1f mW" [expr {1e3 * $clock_total(workload)}] $clock_limit_mw]
}
if {$ratio > $limit || [llength $problems]} {
    foreach problem $problems {
        puts "check-power-ratio: $problem"
    }
    fail $figure
}
puts "PASS check-power-ratio: $figure"
