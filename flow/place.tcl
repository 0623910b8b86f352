source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_stage 2_pdn
apply_dont_use
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# scan_en is left free here, so that it gets a buffer tree and the shift paths into SCD are timed and
# repaired with the functional ones.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO BOXES
set halo 20.0
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [macro_box $inst]
  }
}
set buffer0 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_buf0\.u_mem$}]
set buffer1 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_buf1\.u_mem$}]
lassign [macro_box $buffer0] buffer0_x0 buffer0_y0 buffer0_x1 buffer0_y1
lassign [macro_box $buffer1] buffer1_x0 buffer1_y0 buffer1_x1 buffer1_y1
set bank_boxes {}
set bank_orientations {}
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist "gen_bank\\\[$bank\\\]\\."]
  lappend bank_boxes [macro_box $inst]
  lappend bank_orientations [$inst getOrient]
}
set array_x0 [tcl::mathfunc::min {*}[lmap box $bank_boxes { lindex $box 0 }]]
set array_y0 [tcl::mathfunc::min {*}[lmap box $bank_boxes { lindex $box 1 }]]
set array_x1 [tcl::mathfunc::max {*}[lmap box $bank_boxes { lindex $box 2 }]]
set array_y1 [tcl::mathfunc::max {*}[lmap box $bank_boxes { lindex $box 3 }]]

# Room for cells in a box: its area less the macros and their halos.
proc free_area {box} {
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach macro $::macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    set width [expr {min($x1, $mx1 + $::halo) - max($x0, $mx0 - $::halo)}]
    set height [expr {min($y1, $my1 + $::halo) - max($y0, $my0 - $::halo)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area - $width * $height}]
    }
  }
  return $area
}

# Cut a box across x or y where the part below the cut holds the given share of its room.
proc cut_box {box axis share} {
  lassign $box x0 y0 x1 y1
  set low [expr {$axis eq "x" ? $x0 : $y0}]
  set high [expr {$axis eq "x" ? $x1 : $y1}]
  set total [free_area $box]
  for {set step 0} {$step < 40} {incr step} {
    set cut [expr {($low + $high) / 2}]
    set part [expr {$axis eq "x" ? [list $x0 $y0 $cut $y1] : [list $x0 $y0 $x1 $cut]}]
    if {[free_area $part] < $share * $total} {
      set low $cut
    } else {
      set high $cut
    }
  }
  return $cut
}

# Shrink a box about an anchor, given as shares of its width and height, to the room that its cells need.
proc fit_box {box anchor needed} {
  lassign $box x0 y0 x1 y1
  lassign $anchor share_x share_y
  set anchor_x [expr {$x0 + $share_x * ($x1 - $x0)}]
  set anchor_y [expr {$y0 + $share_y * ($y1 - $y0)}]
  if {[free_area $box] <= $needed} {
    return $box
  }
  set low 0.0
  set high 1.0
  for {set step 0} {$step < 40} {incr step} {
    set scale [expr {($low + $high) / 2}]
    set part [list \
      [expr {$anchor_x - $scale * ($anchor_x - $x0)}] [expr {$anchor_y - $scale * ($anchor_y - $y0)}] \
      [expr {$anchor_x + $scale * ($x1 - $anchor_x)}] [expr {$anchor_y + $scale * ($y1 - $anchor_y)}]]
    if {[free_area $part] < $needed} {
      set low $scale
    } else {
      set high $scale
    }
  }
  list [expr {$anchor_x - $high * ($anchor_x - $x0)}] [expr {$anchor_y - $high * ($anchor_y - $y0)}] \
    [expr {$anchor_x + $high * ($x1 - $anchor_x)}] [expr {$anchor_y + $high * ($y1 - $anchor_y)}]
}

# UNITS
# Registers carry their unit in their names, gates do not. A gate takes the unit of the nearest register
# over nets of at most 16 pins, so that broadcasts and clocks do not carry a unit across the block.
# Units without a region (coefficients, registers, clocks and resets) take part, so that their logic
# is not drawn into a lane.
set unit_patterns {
  {^gen_lane\[([0-9]+)\]\.u_lane\.} lane
  {^u_hist\.gen_bank\[([0-9]+)\]\.} bank
  {^u_(?:ingest|window)\.} ingest
  {^u_span\.} span
  {^u_flush\.} flush
  {^u_} other
}
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern unit} $unit_patterns {
    if {[regexp $pattern $name match index]} {
      dict set unit_of $inst $unit$index
      lappend queue $inst
      break
    }
  }
}

set seen_nets [dict create]
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  set unit [dict get $unit_of $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen_nets $net]} {
      continue
    }
    dict set seen_nets $net 1
    set pins [$net getITerms]
    if {[$net isSpecial] || [llength $pins] > 16} {
      continue
    }
    foreach pin $pins {
      set other [$pin getInst]
      if {![dict exists $unit_of $other] && ![[$other getMaster] isBlock]} {
        dict set unit_of $other $unit
        lappend queue $other
      }
    }
  }
}

# PLAN AREAS
# The ingest and window logic fills the channel between the record buffers, and the span generator sits
# at the array's west mouth between the two bank channels. Each bank's pipeline takes the half of its
# channel in front of its pins, and the flush logic the strip east of the array.
set areas {}
set anchors {}
set ingest_y0 [expr {$buffer0_y1 + $halo}]
set ingest_y1 [expr {$buffer1_y0 - $halo}]
dict set anchors ingest {0.0 0.5}
dict set areas ingest [list $core_x0 $ingest_y0 [expr {$buffer0_x1 + 40}] $ingest_y1]

set channel0 [expr {([lindex $bank_boxes 0 3] + [lindex $bank_boxes 2 1]) / 2}]
set channel1 [expr {([lindex $bank_boxes 4 3] + [lindex $bank_boxes 6 1]) / 2}]
set span_x0 [expr {$array_x0 - $halo - 150}]
dict set anchors span {1.0 0.5}
dict set areas span [list $span_x0 $channel0 [expr {$array_x0 - $halo}] $channel1]

for {set bank 0} {$bank < 8} {incr bank} {
  lassign [lindex $bank_boxes $bank] x0 y0 x1 y1
  set channel [expr {abs($y1 - $channel0) < abs($y1 - $channel1) ? $channel0 : $channel1}]
  if {[lindex $bank_orientations $bank] eq "MX"} {
    dict set areas bank$bank [list $x0 [expr {$y1 + $halo}] $x1 $channel]
  } else {
    dict set areas bank$bank [list $x0 $channel $x1 [expr {$y0 - $halo}]]
  }
}
dict set anchors flush {1.0 0.5}
dict set areas flush [list [expr {$array_x1 + $halo}] $array_y0 $core_x1 $array_y1]

# Lanes 1 to 3 share the west area above the window's path and lanes 4 to 6 the area below it, with
# lanes 3 and 5 nearest the span generator. Lanes 0 and 7 take the bands over and under the array.
set upper [list $core_x0 $ingest_y1 $span_x0 $core_y1]
set upper_cut [cut_box $upper y [expr {2.0 / 3}]]
set upper_near [list $core_x0 $ingest_y1 $span_x0 $upper_cut]
set upper_split [cut_box $upper_near x 0.5]
dict set anchors lane2 {0.5 0.0}
dict set anchors lane3 {0.5 0.0}
dict set anchors lane4 {0.5 1.0}
dict set anchors lane5 {0.5 1.0}
dict set areas lane1 [list $core_x0 $upper_cut $span_x0 $core_y1]
dict set areas lane2 [list $core_x0 $ingest_y1 $upper_split $upper_cut]
dict set areas lane3 [list $upper_split $ingest_y1 $span_x0 $upper_cut]

set lower [list $core_x0 $core_y0 $span_x0 $ingest_y0]
set lower_cut [cut_box $lower y [expr {1.0 / 3}]]
set lower_near [list $core_x0 $lower_cut $span_x0 $ingest_y0]
set lower_split [cut_box $lower_near x 0.5]
dict set areas lane4 [list $core_x0 $lower_cut $lower_split $ingest_y0]
dict set areas lane5 [list $lower_split $lower_cut $span_x0 $ingest_y0]
dict set areas lane6 [list $core_x0 $core_y0 $span_x0 $lower_cut]

dict set areas lane0 [list $array_x0 [expr {$array_y1 + $halo}] $array_x1 $core_y1]
dict set areas lane7 [list $array_x0 $core_y0 $array_x1 [expr {$array_y0 - $halo}]]

# PLACEMENT REGIONS
# Each unit gets the part of its plan area that holds its cells at the region density, taken from the
# side that faces its neighbours. The regions are soft: they hold the units for a first placement by
# wire length and are then removed, so the timing-driven placement starts from the plan but may move
# cells across region edges, and buffers and legalization can use every row. Held through the
# timing-driven placement they cost timing and routability (run record Lane regions in placement).
set region_density 0.65
set cell_area [dict map {unit area} $areas { expr 0.0 }]
dict for {inst unit} $unit_of {
  if {[dict exists $cell_area $unit]} {
    set master [$inst getMaster]
    dict set cell_area $unit [expr {[dict get $cell_area $unit] \
      + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set groups {}
dict for {unit area} $areas {
  if {[dict get $cell_area $unit] == 0.0} {
    continue
  }
  set needed [expr {[dict get $cell_area $unit] / $region_density}]
  set anchor {0.5 0.5}
  if {[dict exists $anchors $unit]} {
    set anchor [dict get $anchors $unit]
  }
  set box [fit_box $area $anchor $needed]
  puts [format "REGION %-7s %8.2f %8.2f %8.2f %8.2f  cells %8.0f um2  room %8.0f of %8.0f um2" $unit {*}$box \
    [dict get $cell_area $unit] [free_area $box] [free_area $area]]
  odb::dbStringProperty_create $block plan_region_$unit $box
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  dict set groups $unit [odb::dbGroup_create $region $unit]
}
dict for {inst unit} $unit_of {
  if {[dict exists $groups $unit]} {
    [dict get $groups $unit] addInst $inst
  }
}

# GLOBAL PLACEMENT
set density 0.70
global_placement -density $density

dict for {unit group} $groups {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -timing_driven -incremental -density $density

# SCAN CHAINS
scan_stitch_chains

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports_dir/3_place_timing.rpt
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
