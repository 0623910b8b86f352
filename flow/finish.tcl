source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_stage 5_route
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
add_shift_scene
source $platform_dir/setRC.tcl

# FILL
# Plain filler cells only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# FINAL CHECKS
detailed_route -check_only -output_drc $reports_dir/6_final_drc.rpt
set channel [open $reports_dir/6_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports_dir/6_final_antennas.rpt]
set wiring [check_wiring]
puts "FINAL router violations $violations, antenna violations $antennas, wiring faults $wiring"

# Written before extraction, which drops the router's patches.
write_stage 6_final

# PARASITICS
signoff_parasitics $results_dir/6_final

# TIMING
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/6_final_timing_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/6_final_hold_$scene.rpt
}
report_failing_paths -format tsv -slack_max 0.2 -file $reports_dir/6_final_paths.tsv
puts [format "FINAL setup %.3f ns at slow, %.3f ns at fast, hold %.3f ns at slow, %.3f ns at fast, %.3f ns in shift at fast" \
  [worst_slack -max -scene slow] [worst_slack -max -scene fast] \
  [worst_slack -min -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]
report_tns
report_tns -min
report_design_area
