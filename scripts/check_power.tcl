source flow/trk/setup.tcl
package require json

set corner $::env(POWER_CORNER)
set netlist $::env(POWER_NETLIST)
set scope $::env(POWER_SCOPE)
set window $::env(POWER_WINDOW)
set limit 0.18

proc fail {text} {
    puts "FAIL check-power-ratio: $text"
    exit 1
}

# DESIGN
set runs {workload POWER_WORKLOAD paused POWER_PAUSED paused_window POWER_PAUSED_WINDOW}
foreach file [concat $netlist [lmap {run variable} $runs {set ::env($variable)}]] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc constraints/func.sdc

# POWER OF EACH RUN
# Standard cells are the sequential, combinational and clock groups; the SRAM
# macros are left out. Each SAIF holds every net of the netlist, so it replaces
# the activities of the one before.
foreach {run variable} $runs {
    set saif $::env($variable)
    read_saif -scope $scope $saif
    report_activity_annotation > [file rootname $saif].annotation.txt
    set file [open [file rootname $saif].annotation.txt]
    set annotation [read $file]
    close $file
    if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
        fail "no annotation report for $saif"
    }
    if {$missing > 0.05 * ($annotated + $missing)} {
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
    puts [format "check-power-ratio: %-13s standard cells %7.3f mW, macros %7.3f mW left out, %d of %d pins annotated" \
        $run [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Macro total]}] $annotated [expr {$annotated + $missing}]]

    # Share of pix_clk edges that pass each gate, in the simulation and in the analysis.
    # OpenSTA can hold a gated clock below its annotation, to its own estimate of
    # the enable, which understates that region's clock power.
    set file [open $saif]
    set text [read $file]
    close $file
    regexp {\(pix_clk \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)} $text -> edges
    set clock [lindex [get_property [get_ports pix_clk] activity] 0]
    set shares {}
    set notes {}
    foreach gate {u_cg_ingest u_cg_banks u_cg_corr u_cg_peak} {
        set pin [get_pins -quiet $gate.u_cell/GCLK]
        if {![llength $pin]} {
            lappend shares "$gate no gating cell"
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![regexp "\\($net \\(T0 \\d+\\) \\(T1 \\d+\\) \\(TZ \\d+\\) \\(TX \\d+\\) \\(TB \\d+\\) \\(TC (\\d+)\\)" $text -> passed]} {
            fail "$saif has no toggle count for $net"
        }
        set simulated [expr {100.0 * $passed / $edges}]
        set analysed [expr {100.0 * [lindex [get_property $pin activity] 0] / $clock}]
        lappend shares [format "%s %.1f%% (analysis %.1f%%)" $gate $simulated $analysed]
        if {abs($analysed - $simulated) > 2} {
            lappend notes [format "note: the analysis clocks %s at %.1f%% of pix_clk edges in the %s run, the simulation at %.1f%%" \
                $gate $analysed $run $simulated]
        }
    }
    puts "check-power-ratio: $run gates open [join $shares {, }]"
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
set figure [format "paused %.1f%% of full load (at most %.0f%%), standard cells at %s, paused run from sweep %s, Verilator SAIF of the netlist %s without wire parasitics" \
    [expr {100 * $ratio}] [expr {100 * $limit}] $corner $window $netlist]
if {$ratio > $limit} {
    fail $figure
}
puts "PASS check-power-ratio: $figure"
