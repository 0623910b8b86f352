source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_stage 2_pdn
apply_dont_use
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# scan_en is left free here, so that it gets a buffer tree and the shift paths into SCD are timed and
# repaired with the functional ones.
unset_case_analysis [get_ports scan_en]

source [file join [file dirname [info script]] regions.tcl]

proc drop_region {unit} {
  set group [dict get $::groups $unit]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [[ord::get_db_block] findRegion $unit]
  dict unset ::groups $unit
}

# GLOBAL PLACEMENT
set density 0.70
global_placement -density $density

# The banks and the span generator keep the bank channels through the timing-driven placement, each bank
# in the whole half of its channel. Left open, the channels drew the input registers of the lanes in the
# bands over and under the array onto the straight line to their sources, and their wires then crossed
# the array through the 40 um gap between the bank columns.
foreach unit [dict keys $groups] {
  if {![string match bank* $unit] && $unit ne "span"} {
    drop_region $unit
  }
}
dict for {unit box} $channel_halves {
  set members [[dict get $groups $unit] getInsts]
  drop_region $unit
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $unit]
  foreach inst $members {
    $group addInst $inst
  }
  dict set groups $unit $group
}
global_placement -timing_driven -incremental -density $density

foreach unit [dict keys $groups] {
  drop_region $unit
}

# SCAN CHAINS
scan_stitch_chains

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement

# With ideal clocks the histogram's flush request missed by 0.04 ns, because one weak gate drives its many
# loads. Repair is held to the cells of failing paths, so that the tree is built on the placement as it stands:
# a full repair here resized 1,525 cells on paths that met. Before legalization it left the path failing.
estimate_parasitics -placement
repair_timing -setup -few_cells
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports_dir/3_place_endpoints.rpt
report_failing_paths -format tsv -slack_max 1.0 -file $reports_dir/3_place_paths.tsv
report_worst_slack -max
report_wns
report_tns
report_design_area

write_stage 3_place

# ROUTABILITY
# A global route of the placed design is kept as a report only, to see overflow before the clock tree.
# The clock net is left out until the tree is built.
set_global_routing_layer_adjustment Metal1-Metal5 0.3
global_route -allow_congestion -skip_large_fanout_nets 1000 \
  -congestion_report_file $reports_dir/3_place_congestion.rpt
