# Slack at both corners, in the stage's report
proc report_slack {name} {
    foreach corner $::corners {
        report_line $name [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

proc report_paths {name} {
    global report_dir setup_corner
    set fast_corner [lindex $::corners 1]
    report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 > $report_dir/${name}_paths.txt
    report_checks -path_delay min -scenes $fast_corner -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 > $report_dir/${name}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_drv.txt
}
