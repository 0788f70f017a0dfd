source flow/lib/stage.tcl
source flow/lib/report.tcl
load_stage 6_cts

# SHIFT MODE HOLD
# One clock drives the three trees in shift mode, so the crossings into the
# synchronizers, the port registers and the reset synchronizers get hold and
# removal checks that functional mode leaves out. They are repaired here, in a
# session of their own, because a second SDC would add to the first. The
# margin covers the 5% derate on trees that share nothing in shift mode, which
# took 0.22 ns from one crossing at ff in run r09.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack 6_cts_shift
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_slack 6_cts_shift
report_paths 6_cts_shift
write_db $build_dir/6_cts.odb
report_line 6_cts_shift "runtime_s [expr {([clock milliseconds] - $::stage_start) / 1000.0}]"
