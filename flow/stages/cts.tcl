source flow/lib/stage.tcl
source flow/lib/netlist.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/trk/clock.tcl
load_stage 5_place
read_sdc $func_sdc
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# GATES
# Each gate goes to the centroid of its sinks, and its enable register beside it
# on the ungated branch.
set gates {}
foreach name $clock_gates {
    set gate [$block findInst $name.u_cell]
    lassign [sink_centroid [[$gate findITerm GCLK] getNet]] x y
    move_to $gate $x $y
    set enable [net_driver [[$gate findITerm GATE] getNet]]
    if {$enable ne "" && [is_flop [$enable getInst]]} {
        move_to [$enable getInst] [expr {$x + 5}] $y
    }
    lappend gates $gate
}

# GATED TREES
foreach name $clock_gates gate $gates {
    report_line 6_cts "tree_buffers $name [build_clock_tree [[$gate findITerm GCLK] getNet] ${name}_tree]"
}

# TRUNK AND UNGATED TREE
set trunk [build_clock_trunk pix_clk $gates $clock_trunk_spacing]
set port_net [[$block findBTerm pix_clk] getNet]
set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] && ![string match pix_clk_trunk_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
lassign [centre_of $trunk] x y
set count [build_branch $sinks $port_net $x [expr {$y + 5}] pix_clk_tree]
report_line 6_cts "tree_buffers ungated $count"

# REGISTER AND SCANNER CLOCKS
foreach port {reg_clk servo_clk} {
    report_line 6_cts "tree_buffers $port [build_clock_tree [[$block findBTerm $port] getNet] ${port}_tree]"
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
mark 6_cts clock_trees

# LATENCY BALANCE
# Every branch of the three trees is delayed to the latest pix_clk sink. The
# register and scanner clocks match it too, because in shift mode one clock
# drives all three trees and their crossings and ports are timed as one.
array unset nodes
set target [latest_sink $port_net nodes]
report_line 6_cts [format "latency_target_ns %.3f" $target]
set ::clock_pad_count 0
for {set pass 0} {$pass < 2} {incr pass} {
    foreach port $clock_ports {
        array unset nodes
        set root [[$block findBTerm $port] getNet]
        latest_sink $root nodes
        pad_branches $root $target $clock_pad_step $clock_pad_master nodes
    }
    detailed_placement
    estimate_parasitics -placement
}
report_line 6_cts "pad_buffers $::clock_pad_count"
mark 6_cts latency_balance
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
