name,figure,value
maracas_wfr,bench_beats_per_cycle,1
maracas_wfr,bench_cycles,27670
maracas_wfr,bench_draw_rate,0.9932
maracas_wfr,bench_points_per_lane_cycle,0.9974
maracas_wfr,bench_workload_end_ns,226118
maracas_wfr,bench_workload_start_ns,21360
maracas_wfr,cell_area_um2,1.93671e+06
maracas_wfr,core_area_um2,5.06593e+06
maracas_wfr,die_area_um2,5.16597e+06
maracas_wfr,die_aspect,1.49361
maracas_wfr,excepted_endpoints,8
maracas_wfr,exceptions,10
maracas_wfr,hold_slack_ns,0.073605
maracas_wfr,max_delays_ns,2
maracas_wfr,period_ns,7.4
maracas_wfr,power_mw,92.3808
maracas_wfr,setup_slack_ns,0.07036
maracas_wfr,synth_cells,98680
maracas_wfr,timed_endpoints,56330
maracas_wfr,wire_length_um,9.01097e+06
