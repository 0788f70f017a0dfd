source flow/lib/stage.tcl
source flow/lib/netlist.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/clock_power.tcl
source flow/trk/clock.tcl
load_stage 5_place
read_sdc $func_sdc
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# KEEP-OUTS
# Tree cells are kept off the macros and their halos.
set ::clock_keepouts {}
set clearance [expr {$macro_halo + 1.0}]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    lappend ::clock_keepouts [list [expr {[micron [$box xMin]] - $clearance}] [expr {[micron [$box yMin]] - $clearance}] \
                                  [expr {[micron [$box xMax]] + $clearance}] [expr {[micron [$box yMax]] + $clearance}]]
}
# Rows of macros that span most of the core split the tree into bands, which
# no leaf or group crosses.
set ::clock_band_lines {}
set rows {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] [micron [expr {[$box xMax] - [$box xMin]}]]
}
set core_width [micron [[$block getCoreArea] dx]]
dict for {centre widths} $rows {
    if {[tcl::mathop::+ {*}$widths] > 0.5 * $core_width} {
        lappend ::clock_band_lines [micron $centre]
    }
}
report_line 6_cts "band_lines_um $::clock_band_lines"
set ::clock_buffer_pin [get_property [lindex [get_lib_pins */$clock_buffer/A] 0] capacitance]
set ::clock_inverter_pin [get_property [lindex [get_lib_pins */$clock_inverter/A] 0] capacitance]

# GATE GROUPS
set ::clock_gate_pin [get_property [lindex [get_lib_pins */[[[$block findInst [lindex $clock_gates 0].u_cell] getMaster] getName]/CLK] 0] capacitance]
set endpoints {}
foreach name $clock_gates {
    lappend endpoints {*}[build_gate_groups $name]
}

# ROOT AND FANOUT TREE
# The pin drives one inverter, and the tree below it reaches every gate cell
# and ungated group buffer at the same parity.
set port_net [[$block findBTerm pix_clk] getNet]
set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set ungated [lmap iterm $sinks {expr {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
foreach iterm $sinks {
    $iterm disconnect
}
lappend endpoints {*}[build_buffer_groups $ungated ungated_tree]
lassign [centre_of [$block findBTerm pix_clk]] root_x root_y
set core [$block getCoreArea]
set root_y [expr {max($root_y, [micron [$core yMin]] + 2)}]
set ::tree_prefix pix_clk_root
set ::tree_count 0
set root [new_clock_buffer $clock_root $root_x $root_y]
[input_iterm_any $root] connect $port_net
set ::tree_prefix pix_clk_tree
set ::tree_count 0
build_fanout $endpoints [output_net $root] {*}[micron_location $root] [master_inverts $clock_root]
report_line 6_cts [format "pix_clk endpoints %d fanout_cells %d" [llength $endpoints] $::tree_count]

# REGISTER AND SCANNER CLOCKS
# Both take the same construction from a root at their pins on the east edge.
foreach port {reg_clk servo_clk} {
    set net [[$block findBTerm $port] getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set port_endpoints [build_buffer_groups $sinks ${port}_tree]
    lassign [clear_of_macros {*}[centre_of [$block findBTerm $port]]] x y
    set x [expr {min(max($x, [micron [$core xMin]] + 2), [micron [$core xMax]] - 10)}]
    set ::tree_prefix ${port}_root
    set ::tree_count 0
    set root [new_clock_buffer $clock_root $x $y]
    [input_iterm_any $root] connect $net
    set ::tree_prefix ${port}_fanout
    set ::tree_count 0
    build_fanout $port_endpoints [output_net $root] {*}[micron_location $root] [master_inverts $clock_root]
}

# POLARITY
set inverted [inverted_sinks]
if {[llength $inverted]} {
    error "[llength $inverted] clock sinks see an inverted clock, first [lindex $inverted 0]"
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]
mark 6_cts clock_trees

# ROUTED ESTIMATE
# The branches are balanced on global-route parasitics. Balanced on placement
# estimates, the r09 tree read 0.8 ns early against extraction.
setup_global_route
global_route -congestion_iterations 50 -resistance_aware
estimate_parasitics -global_routing
mark 6_cts global_route
report_clock_sinks 6_cts_tree
write_db $build_dir/6_cts_tree.odb

# SIZING
# Each cell's load is its net's wire on the global route plus its loads' pins.
# Placement parasitics give the tree's nets no wire.
size_clock_tree 6_cts
estimate_parasitics -global_routing
mark 6_cts clock_sizing
report_clock_sinks 6_cts_sized

# LATENCY BALANCE
# Every branch of the three trees is delayed to the latest pix_clk sink. The
# register and scanner clocks match it too, because in shift mode one clock
# drives all three trees and their crossings and ports are timed as one. A
# pad's delay depends on its input slew and load, which the chain takes at
# nominal values, so the first passes round down and each later pass works on
# the arrivals routed again.
array unset nodes
set target [latest_sink $port_net nodes]
report_line 6_cts [format "latency_target_ns %.3f" $target]
set ::clock_pad_count 0
foreach tolerance $clock_pad_tolerances {
    global_route -start_incremental -resistance_aware
    foreach port $clock_ports {
        array unset nodes
        set root [[$block findBTerm $port] getNet]
        latest_sink $root nodes
        pad_branches $root $target nodes 0.0 $tolerance
    }
    detailed_placement
    global_route -end_incremental -resistance_aware
    estimate_parasitics -global_routing
    report_line 6_cts "pad_buffers $::clock_pad_count"
}
mark 6_cts latency_balance
report_clock_sinks 6_cts_balanced

# CLOCK POWER
# Estimated on the global route with every clock at its full rate, once with
# the gates open and once with them shut, as while tracking is paused.
set gate_outputs [get_pins -hierarchical *u_cell*/GCLK]
set file [open $report_dir/6_cts_clock_power.txt w]
set_power_activity -pins $gate_outputs -activity 2 -duty 0.5
report_line 6_cts [format "clock_power_open_mw %.3f" [report_clock_power $file "gates open, global route, $setup_corner"]]
set_power_activity -pins $gate_outputs -activity 0 -duty 0
report_line 6_cts [format "clock_power_shut_mw %.3f" [report_clock_power $file "gates shut, global route, $setup_corner"]]
close $file
report_clock_latency -clocks pix_clk -scenes $setup_corner -digits 3 > $report_dir/6_cts_balanced_latency.txt
estimate_parasitics -placement
report_clock_sinks 6_cts

# PORT BUDGETS
# The SDC counts port delays from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack 6_cts
report_clock_latency -clocks pix_clk -scenes $setup_corner -digits 3 > $report_dir/6_cts_latency.txt

# TIMING REPAIR
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
mark 6_cts repair_setup
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
mark 6_cts repair_hold

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
mark 6_cts detailed_placement

# REPORTS
set_case_analysis 0 [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
estimate_parasitics -placement
report_slack 6_cts
report_paths 6_cts
report_clock_latency -clocks pix_clk -scenes $setup_corner -digits 3 >> $report_dir/6_cts_latency.txt
save_stage 6_cts
