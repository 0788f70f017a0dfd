# The worst setup and hold slack in ns over all paths, from the inputs and to
# the outputs, as a dict from a figure's name to its value
proc sdc_slacks {} {
    set figures {}
    foreach {check delay} {setup max hold min} {
        dict set figures $check [worst_slack -$delay]
        foreach {side from_to ports} [list input -from [all_inputs -no_clocks] output -to [all_outputs]] {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay $from_to $ports] {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                error "no $check path $from_to the ${side}s"
            }
            dict set figures ${side}_$check $worst
        }
    }
    return $figures
}
