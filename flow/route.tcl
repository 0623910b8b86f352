source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_stage 4_cts
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
add_shift_scene
source $platform_dir/setRC.tcl
signoff_rc_estimates [dict keys $rc_scenes]

# GLOBAL ROUTE
# Crowding Metal2 slows the detailed router most, so its capacity is cut furthest.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# Without -allow_congestion the router stops on any overflow, and the report shows where.
global_route -congestion_report_file $reports_dir/5_route_congestion.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
check_antennas -report_file $reports_dir/5_route_antennas_global.rpt

# TIMING AFTER GLOBAL ROUTE
# Slew and load are repaired first on the routed lengths, where a net led round a crowded channel outgrew
# its driver.
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# The hold buffers move wires, and the incremental route can lead a long net round a crowded channel, such as
# the one east of the record buffers. Setup is repaired again on the new routes, up to three times.
estimate_parasitics -global_routing
for {set round 1} {$round <= 3 && [worst_slack -max -scene slow] < 0} {incr round} {
  puts [format "ROUTE setup round %d from %.3f ns" $round [worst_slack -max -scene slow]]
  repair_timing -setup
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
}

foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/5_route_global_timing_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/5_route_global_hold_$scene.rpt
}
set global_setup [worst_slack -max -scene slow]
set global_hold [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast], \
  [worst_slack -min -scene shift_fast])}]
puts [format "ROUTE global setup %.3f ns at slow, hold %.3f ns" $global_setup $global_hold]
report_tns
report_design_area
write_db $results_dir/5_1_grt.odb

# GATE
# Detailed routing starts only from a global route with timing within 1% of the period.
if {$global_setup < -0.08 || $global_hold < -0.05} {
  error [format "timing at global route is not near met: setup %.3f ns, hold %.3f ns" $global_setup $global_hold]
}

# DETAILED ROUTE
# A clean route of this block takes a few minutes. The time limit ends a route that does not converge, with its
# violations left in the report.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports_dir/5_route_drc.rpt -verbose 1 -droute_time_limit 2400
set_thread_count $::env(THREADS)

# The router can leave a ring of wire on a net, which check_wiring counts as a fault.
finish_route
puts "ROUTE wiring faults [check_wiring]"
detailed_route -check_only -output_drc $reports_dir/5_route_drc_check.rpt
set channel [open $reports_dir/5_route_drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "ROUTE router violations $violations"
check_antennas -report_file $reports_dir/5_route_antennas.rpt

# Written before extraction, which drops the router's patches.
write_stage 5_route

# TIMING AFTER ROUTING
signoff_parasitics $results_dir/5_route
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/5_route_timing_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/5_route_hold_$scene.rpt
}
puts [format "ROUTE routed setup %.3f ns at slow, hold %.3f ns at slow, %.3f ns at fast, %.3f ns in shift at fast" \
  [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast] \
  [worst_slack -min -scene shift_fast]]
report_tns
report_design_area
