source flow/lib/stage.tcl

# The plan applied without routing, for an equivalence proof before the route
set stage 10_eco_plan
set eco_incremental 0
source eco/flow/apply_plan.tcl
report_line $stage "spares_used [dict size $spares_used] changed_nets [dict size $changed]"
save_stage $stage
