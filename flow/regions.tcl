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
set coefficients [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist {u_coef_ram\.u_mem$}]
lassign [macro_box $buffer0] buffer0_x0 buffer0_y0 buffer0_x1 buffer0_y1
lassign [macro_box $buffer1] buffer1_x0 buffer1_y0 buffer1_x1 buffer1_y1
lassign [macro_box $coefficients] coef_x0 coef_y0 coef_x1 coef_y1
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
  if {$x1 <= $x0 || $y1 <= $y0} {
    return 0.0
  }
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

proc room {boxes} {
  set total 0.0
  foreach box $boxes {
    set total [expr {$total + [free_area $box]}]
  }
  return $total
}

# Smallest extent in low..high at which the boxes that the builder makes for it hold the room needed;
# high where even that falls short.
proc fit_extent {builder low high needed} {
  if {[room [apply $builder $high]] <= $needed} {
    return $high
  }
  for {set step 0} {$step < 40} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[room [apply $builder $middle]] < $needed} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return $high
}

# A box cut across its axis, x or y, between two positions.
proc slice {box axis from to} {
  lassign $box x0 y0 x1 y1
  set low [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  if {$axis eq "x"} {
    return [list $low $y0 $high $y1]
  }
  list $x0 $low $x1 $high
}

# Share a zone among units in proportion to their needs. The zone is a list of {box axis from to},
# walked in order, so that a unit cut at the end of one box goes on in the next.
proc share_zone {zone units} {
  set total_room 0.0
  foreach piece $zone {
    lassign $piece box axis from to
    set total_room [expr {$total_room + [free_area [slice $box $axis $from $to]]}]
  }
  set total_need 0.0
  foreach unit $units {
    set total_need [expr {$total_need + [dict get $::needed $unit]}]
  }

  set shares {}
  set index 0
  lassign [lindex $zone 0] box axis position end
  foreach unit $units {
    set want [expr {$total_room * [dict get $::needed $unit] / $total_need}]
    set boxes {}
    while {$index < [llength $zone] && ($want > 1.0 || [llength $boxes] == 0)} {
      set rest [free_area [slice $box $axis $position $end]]
      if {$rest <= $want * 1.02 || $unit eq [lindex $units end]} {
        lappend boxes [slice $box $axis $position $end]
        set want [expr {$want - $rest}]
        incr index
        if {$index < [llength $zone]} {
          lassign [lindex $zone $index] box axis position end
        }
        continue
      }
      set low $position
      set high $end
      for {set step 0} {$step < 40} {incr step} {
        set cut [expr {($low + $high) / 2}]
        if {[free_area [slice $box $axis $position $cut]] < $want} {
          set low $cut
        } else {
          set high $cut
        }
      }
      lappend boxes [slice $box $axis $position $high]
      set position $high
      set want 0.0
    }
    dict set shares $unit $boxes
  }
  return $shares
}

# UNITS
# Registers carry their unit in their names, gates do not. A gate takes the unit of the nearest register
# over nets of at most 16 pins, so that broadcasts and clocks do not carry a unit across the block.
set unit_patterns {
  {^gen_lane\[([0-9]+)\]\.u_lane\.} lane
  {^u_hist\.gen_bank\[([0-9]+)\]\.} bank
  {^u_(?:ingest|window)\.} ingest
  {^u_span\.} span
  {^u_flush\.} flush
  {^u_coef\.} coef
  {^u_regs\.} regs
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

# NEEDED ROOM
# Cell area is taken after the scan swap. A region holds its unit at 65%: port buffers and repair (about
# 5% of the area) and the clock tree with hold buffers (about 5%) then bring it near 72%, under the 75%
# at which the floorplan check counts a region as congested.
set region_density 0.65
set cell_area [dict create]
dict for {inst unit} $unit_of {
  set master [$inst getMaster]
  dict set cell_area $unit [expr {([dict exists $cell_area $unit] ? [dict get $cell_area $unit] : 0.0) \
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set needed [dict map {unit area} $cell_area { expr {$area / $region_density} }]
set areas {}

# SPAN GENERATOR
# The span generator sits at the array's west mouth between the two bank channels, and reaches into the
# mouths of both channels towards the bank pipelines. What more it needs it takes from the west, towards
# the lanes that feed it.
set channel0 [expr {([lindex $bank_boxes 0 3] + [lindex $bank_boxes 2 1]) / 2}]
set channel1 [expr {([lindex $bank_boxes 4 3] + [lindex $bank_boxes 6 1]) / 2}]
set array_west [expr {$array_x0 - $halo}]
set mouth_x1 [expr {$array_x0 + 100.0}]
set mouths [list \
  [list $array_west [expr {[lindex $bank_boxes 0 3] + $halo}] $mouth_x1 [expr {[lindex $bank_boxes 2 1] - $halo}]] \
  [list $array_west [expr {[lindex $bank_boxes 4 3] + $halo}] $mouth_x1 [expr {[lindex $bank_boxes 6 1] - $halo}]]]
set span_width [fit_extent [list {width} {
  upvar #0 mouths mouths array_west array_west channel0 channel0 channel1 channel1
  concat $mouths [list [list [expr {$array_west - $width}] $channel0 $array_west $channel1]]
}] 150.0 400.0 [dict get $needed span]]
set west_x1 [expr {$array_west - $span_width}]
dict set areas span [concat $mouths [list [list $west_x1 $channel0 $array_west $channel1]]]

# INGEST AND WINDOW READER
# They fill the channel between the record buffers and grow east of the buffers, down and then up the
# column towards the lanes and the span generator.
set ingest_y0 [expr {$buffer0_y1 + $halo}]
set ingest_y1 [expr {$buffer1_y0 - $halo}]
set ingest_x1 [expr {$buffer0_x1 + $halo}]
set ingest_channel [list $core_x0 $ingest_y0 $ingest_x1 $ingest_y1]
set column_reach [fit_extent [list {reach} {
  upvar #0 ingest_channel channel ingest_x1 x0 west_x1 x1 ingest_y0 y0 ingest_y1 y1 buffer0_y0 floor halo halo
  list $channel [list $x0 [expr {max($floor - $halo, $y0 - $reach)}] $x1 [expr {$y1 + $reach}]]
}] 0.0 800.0 [dict get $needed ingest]]
set column_y0 [expr {max($buffer0_y0 - $halo, $ingest_y0 - $column_reach)}]
set column_y1 [expr {$ingest_y1 + $column_reach}]
dict set areas ingest [list $ingest_channel [list $ingest_x1 $column_y0 $west_x1 $column_y1]]

# COEFFICIENT STORE
# The active set and the lane selects lie under the macro's pins, above the upper record buffer and the
# ingest column, and reach down as far as their room needs.
set coef_floor0 [expr {$buffer1_y1 + $halo}]
set coef_floor1 [expr {max($column_y1, $channel1)}]
set coef_depth [fit_extent [list {depth} {
  upvar #0 core_x0 x0 ingest_x1 x1 array_west x2 core_y1 y1 coef_floor0 floor0 coef_floor1 floor1
  list [list $x0 [expr {max($floor0, $y1 - $depth)}] $x1 $y1] [list $x1 [expr {max($floor1, $y1 - $depth)}] $x2 $y1]
}] 0.0 [expr {$core_y1 - $coef_floor0}] [dict get $needed coef]]
dict set areas coef [list \
  [list $core_x0 [expr {max($coef_floor0, $core_y1 - $coef_depth)}] $ingest_x1 $core_y1] \
  [list $ingest_x1 [expr {max($coef_floor1, $core_y1 - $coef_depth)}] $array_west $core_y1]]

# BANK PIPELINES AND FLUSH
# Each bank's pipeline takes the half of its channel in front of its pins, clear of the span generator's
# mouths, and the flush logic the strip east of the array.
for {set bank 0} {$bank < 8} {incr bank} {
  lassign [lindex $bank_boxes $bank] x0 y0 x1 y1
  set x0 [expr {max($x0, $mouth_x1)}]
  set channel [expr {abs($y1 - $channel0) < abs($y1 - $channel1) ? $channel0 : $channel1}]
  if {[lindex $bank_orientations $bank] eq "MX"} {
    set box [list $x0 [expr {$y1 + $halo}] $x1 $channel]
  } else {
    set box [list $x0 $channel $x1 [expr {$y0 - $halo}]]
  }
  lassign $box x0 y0 x1 y1
  set scale [fit_extent [list {scale} [format {
    set middle [expr {(%1$s + %3$s) / 2}]
    set half [expr {$scale * (%3$s - %1$s) / 2}]
    list [list [expr {$middle - $half}] %2$s [expr {$middle + $half}] %4$s]
  } $x0 $y0 $x1 $y1]] 0.0 1.0 [dict get $needed bank$bank]]
  set middle [expr {($x0 + $x1) / 2}]
  set half [expr {$scale * ($x1 - $x0) / 2}]
  dict set areas bank$bank [list [list [expr {$middle - $half}] $y0 [expr {$middle + $half}] $y1]]
}

# Whole channel halves, from the span generator's mouths to the gap between the columns and from there to
# the flush strip, for the banks to hold through the timing-driven placement.
set column_gap_x [expr {([lindex $bank_boxes 0 2] + [lindex $bank_boxes 1 0]) / 2}]
set channel_halves {}
for {set bank 0} {$bank < 8} {incr bank} {
  lassign [lindex [dict get $areas bank$bank] 0] x0 y0 x1 y1
  if {$bank % 2 == 0} {
    dict set channel_halves bank$bank [list $mouth_x1 $y0 $column_gap_x $y1]
  } else {
    dict set channel_halves bank$bank [list $column_gap_x $y0 [expr {$array_x1 + $halo}] $y1]
  }
}

set flush_y0 [expr {($array_y0 + $array_y1) / 2}]
set flush_reach [fit_extent [list {reach} {
  upvar #0 array_x1 x0 core_x1 x1 halo halo flush_y0 middle array_y0 y0 array_y1 y1
  list [list [expr {$x0 + $halo}] [expr {max($y0, $middle - $reach)}] $x1 [expr {min($y1, $middle + $reach)}]]
}] 0.0 [expr {($array_y1 - $array_y0) / 2}] [dict get $needed flush]]
dict set areas flush [list [list [expr {$array_x1 + $halo}] [expr {max($array_y0, $flush_y0 - $flush_reach)}] \
  $core_x1 [expr {min($array_y1, $flush_y0 + $flush_reach)}]]]

# LANES AND REGISTERS
# The west keeps the ingest channel and the coefficient store, so lanes 2 to 7 share the area south of
# the lower record buffer and the band under the array, west to east. The band over the array holds
# the registers under the AXI4-Lite pins, then lanes 1 and 0.
set north_band [list $array_west [expr {$array_y1 + $halo}] $core_x1 $core_y1]
set north [share_zone [list [list $north_band x $array_west $core_x1]] {regs lane1 lane0}]
set south_west [list $core_x0 $core_y0 $west_x1 [expr {$buffer0_y0 - $halo}]]
set south_band [list $west_x1 $core_y0 $core_x1 [expr {$array_y0 - $halo}]]
set south [share_zone [list [list $south_west x $core_x0 $west_x1] [list $south_band x $west_x1 $core_x1]] \
  {lane2 lane3 lane4 lane5 lane6 lane7}]
set areas [dict merge $areas $north $south]

# PLACEMENT REGIONS
# The regions hold their units for a first placement by wire length. Most are then removed, so the
# timing-driven placement starts from the plan but may move cells across region edges, and buffers and
# legalization can use every row. Lane regions held through the timing-driven placement cost timing and
# routability (run record Lane regions in placement), while the banks and the span generator keep theirs
# (run record Bank channels in the timing-driven placement).
set groups {}
dict for {unit boxes} $areas {
  if {![dict exists $cell_area $unit]} {
    continue
  }
  set boxes [lmap box $boxes { if {[free_area $box] > 0} { set box } else continue }]
  set unit_room [room $boxes]
  set xs [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]
  set ys [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]
  puts [format "REGION %-6s %d boxes within %7.1f %7.1f %7.1f %7.1f  cells %7.0f um2  room %7.0f um2  density %.3f" \
    $unit [llength $boxes] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [dict get $cell_area $unit] $unit_room \
    [expr {[dict get $cell_area $unit] / $unit_room}]]
  odb::dbStringProperty_create $block plan_region_$unit [concat {*}[lmap box $boxes {
    lmap value $box { format %.2f $value }
  }]]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  }
  dict set groups $unit [odb::dbGroup_create $region $unit]
}
dict for {inst unit} $unit_of {
  if {[dict exists $groups $unit]} {
    [dict get $groups $unit] addInst $inst
  }
}
