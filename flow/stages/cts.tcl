source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/trk/clock.tcl
load_stage 5_place
read_sdc $func_sdc
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
set_max_fanout $max_fanout [current_design]
set_placement_padding -masters $tie_master -left 1 -right 1

# CLOCK TREE
# The tree gets no non-default rule here: repair_timing on a tree with one can
# stop with ODB-0445. The trunk gets its rule before global routing.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -apply_ndr none

# LATENCY TRIM
# The tree builder pads the branches to the ingest and peak gates and to the
# ungated flops with delay buffers, and overshoots: without this trim those
# sinks arrive 0.5 to 0.9 ns after the correlator's. A step is one clkbuf_16,
# about 0.21 ns at ss. The peak chain is shared with the ingest gate.
trim_delay_chain u_cg_peak.u_cell/CLK 2
trim_delay_chain u_cg_ingest.u_cell/CLK 3
trim_delay_chain {job_load$_DFF_PN0_/CLK} 2
set_propagated_clock [all_clocks]
mark 6_cts clock_tree_synthesis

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
report_clock_sinks 6_cts
save_stage 6_cts
