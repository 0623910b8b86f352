source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_stage 2_pdn
apply_dont_use
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
signoff_rc_estimates {}

# scan_en is left free here, so that it gets a buffer tree and the shift paths into SCD are timed and
# repaired with the functional ones.
unset_case_analysis [get_ports scan_en]

# SYNTHESIS BUFFERS
# Synthesis builds the trees of nets with many readers out of buffers and leaves them for placement to build
# anew. Kept, they ran as chains: each decoded phase line of the coefficient store passed about ten small
# buffers in series at fan-out 6, 3.4 ns of the phase select's 6.1 ns. They are taken out here, and repair
# builds each tree on the placed readers.
set synthesis_buffers [llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] {
  [$inst getMaster] getName }] {^sg13g2_buf_}]]
remove_buffers
puts "PLACE removed the buffers of synthesis: $synthesis_buffers before, [llength [lsearch -all -regexp \
  [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] {^sg13g2_buf_}]] left"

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
# LANE TAPS
# Each lane's tap word runs from its register in the coefficient store, in the north-west, to the lane, up to
# 3 mm away round the record buffers. On the lower layers the global router led these nets round the crowded
# column east of the record buffers, and setup repair at global route then lost up to 6.6 ns on one of them.
# They keep to Metal4 and Metal5, which pass the column and, on Metal5, the record buffers themselves, at a
# quarter of Metal2's resistance. Their repeaters take the same layers.
set tap_nets [get_nets -of_objects [get_pins -hierarchical {u_coef.lane_coef*/Q}]]
if {[llength $tap_nets] != 768} {
  error "expected 768 lane tap nets, found [llength $tap_nets]"
}
set_net_routing -layers Metal4-Metal5 $tap_nets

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
