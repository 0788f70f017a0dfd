name,figure,value
trk,bench_aline_cycles,768
trk,bench_correction_latency,854
trk,bench_hypotheses,48
trk,bench_lanes,6
trk,cell_area_um2,420717
trk,core_area_um2,6.58211e+06
trk,die_area_um2,6.69333e+06
trk,excepted_endpoints,208
trk,exceptions,13
trk,hold_slack_ns,0.065896
trk,hypotheses_per_lane,8
trk,max_delays_ns,12.207
trk,period_ns,12.207
trk,power_mw,129.387
trk,setup_slack_ns,0.614713
trk,synth_cells,47553
trk,timed_endpoints,22514
trk,wire_length_um,2.81842e+06
trk_eco,bench_aline_cycles,768
trk_eco,bench_correction_latency,854
trk_eco,bench_hypotheses,48
trk_eco,bench_lanes,6
trk_eco,cell_area_um2,415461
trk_eco,core_area_um2,6.58211e+06
trk_eco,die_area_um2,6.69333e+06
trk_eco,excepted_endpoints,216
trk_eco,exceptions,13
trk_eco,hold_slack_ns,0.087256
trk_eco,hypotheses_per_lane,8
trk_eco,max_delays_ns,12.207
trk_eco,period_ns,12.207
trk_eco,power_mw,128.661
trk_eco,setup_slack_ns,0.790775
trk_eco,synth_cells,47166
trk_eco,timed_endpoints,22443
trk_eco,wire_length_um,2.75223e+06
