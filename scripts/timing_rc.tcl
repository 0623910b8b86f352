# Timing of a routed stage on sign-off's RC corners (SIGN-OFF'S RC CORNERS in flow/setup.tcl): setup and hold
# at the slow and fast corners in the functional mode, hold in scan shift at the fast corner, and the paths
# within TIMING_SLACK_MAX of failing, by register, for scripts/path_classes.py.
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]
set database $::env(TIMING_DATABASE)
set stem $::env(TIMING_STEM)
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_scene
signoff_parasitics $stem
foreach scene {slow fast shift_fast} {
  if {$scene ne "shift_fast"} {
    puts [format "TIMING setup %s %.3f" $scene [worst_slack -max -scene $scene]]
  }
  puts [format "TIMING hold %s %.3f" $scene [worst_slack -min -scene $scene]]
}
foreach {scene kind} {slow max fast min shift_fast min} {
  report_checks -path_delay $kind -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 3 \
    > ${stem}_${kind}_$scene.rpt
}
report_failing_paths -format tsv -slack_max $::env(TIMING_SLACK_MAX) -file ${stem}_paths.tsv
