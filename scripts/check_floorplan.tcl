proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set database [setting CHECK_DATABASE $::env(RESULTS_DIR)/3_place.odb]

# The outline starts at 62%. Scan flops, port buffers and repair add some points, and the clock tree and
# hold buffers still need room.
set utilization_min [setting CHECK_UTILIZATION_MIN 0.62]
set utilization_max [setting CHECK_UTILIZATION_MAX 0.72]
set die_area_max [setting CHECK_DIE_AREA_MAX 7.0e6]
set aspect_min 1.45
set aspect_max 1.55
set halo [setting CHECK_HALO 20.0]
set pin_room [setting CHECK_PIN_ROOM 100.0]
set facing_channel_min [setting CHECK_FACING_CHANNEL 200.0]
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005
set macro_counts {
  RM_IHPSG13_1P_512x64_c2_bm_bist 2
  RM_IHPSG13_1P_256x48_c2_bm_bist 1
  RM_IHPSG13_2P_512x32_c2_bm_bist 8
}
set record_edge [setting CHECK_RECORD_EDGE left]
set pin_edges [list \
  {s_axis_rec_*} $record_edge \
  {m_axis_flush_*} right \
  {s_axil_*} top \
  {clk rst_n lite_phase} bottom \
  {test_mode scan_en scan_in* scan_out*} bottom]
set test_pins {test_mode scan_en scan_in* scan_out*}
set clock_middle_share 0.1
set test_pin_reach 300.0
set chain_count [setting CHECK_CHAINS 8]
set scan_enable scan_en
set chain_no_tail {^u_clock_reset\.u_[a-z]+_sync\.}
set signal_layer_min Metal1
set signal_layer_max Metal5
set supply_pin_layer TopMetal1
set chip_layers {TopMetal2}

# Global placement aims at 70%; a region past 75% is taken as congested.
set density_max [setting CHECK_DENSITY_MAX 0.75]

# RESULTS
set failures 0
proc pass {item text} {
  puts "PASS $item: $text"
}
proc fail {item text} {
  incr ::failures
  puts "FAIL $item: $text"
}
proc figure {name value} {
  puts "FIGURE $name $value"
}
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {double($value) / $::dbu}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die_aspect [expr {$die_width / $die_height}]
figure die_width_um [format %.2f $die_width]
figure die_height_um [format %.2f $die_height]
figure die_aspect [format %.3f $die_aspect]
if {$die_aspect < $aspect_min || $die_aspect > $aspect_max} {
  fail outline "width over height [format %.3f $die_aspect], outside $aspect_min to $aspect_max"
} elseif {$die_width * $die_height > $die_area_max} {
  fail outline "die area [format %.0f [expr {$die_width * $die_height}]] um2 over $die_area_max"
} else {
  pass outline [format "%.2f x %.2f um, width over height %.3f" $die_width $die_height $die_aspect]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
figure utilization_pct [format %.1f [expr {100 * $utilization}]]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  fail utilization [format "%.1f%%, outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
} else {
  pass utilization [format "%.1f%% of the core" [expr {100 * $utilization}]]
}

# MACROS
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
if {[lsort -stride 2 $counts] ne [lsort -stride 2 $macro_counts]} {
  fail macros "found $counts, expected $macro_counts"
} else {
  pass macros "[llength $macros] SRAMs"
}

# Pin edge of a macro and the strip in front of it; every SRAM here has its signal pins on its lower edge.
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    return [list top [microns [$box yMax]]]
  }
  return [list bottom [microns [$box yMin]]]
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set macro_faults 0
foreach inst $macros {
  set name [plain_name $inst]
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  set origin_x [microns [lindex [$inst getLocation] 0]]
  set origin_y [microns [lindex [$inst getLocation] 1]]

  if {[$inst getOrient] ni {R0 MX}} {
    fail macro_orientation "$name is [$inst getOrient]"
    incr macro_faults
  }
  foreach {value step origin grid} [list \
      $origin_x $manufacturing_grid 0 manufacturing $origin_y $manufacturing_grid 0 manufacturing \
      $origin_x $site_width $core_x0 placement $origin_y $row_height $core_y0 placement] {
    set steps [expr {($value - $origin) / $step}]
    if {abs($steps - round($steps)) > 1e-6} {
      fail macro_grid "$name at ($origin_x, $origin_y) is off the $grid grid"
      incr macro_faults
      break
    }
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail macro_inside "$name leaves the core"
    incr macro_faults
  }

  # Keep-out: no other macro closer than a halo, and no cell within it.
  foreach other $macros {
    if {$other ne $inst && [overlap [grow $box [expr {$halo - 1e-6}]] [box_of $other]]} {
      fail macro_halo "[plain_name $other] lies within $halo um of $name"
      incr macro_faults
    }
  }

  # The pin edge must face open core, and a macro facing it across a channel must be far enough away.
  lassign [pin_edge $inst] side edge
  if {$side eq "bottom"} {
    set front [list $x0 [expr {$edge - $pin_room}] $x1 $edge]
  } else {
    set front [list $x0 $edge $x1 [expr {$edge + $pin_room}]]
  }
  if {[lindex $front 1] < $core_y0 - 1e-6 || [lindex $front 3] > $core_y1 + 1e-6} {
    fail macro_pins "$name faces the core edge with its pins"
    incr macro_faults
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [box_of $other]
    if {[overlap $front $other_box]} {
      fail macro_pins "$name has [plain_name $other] within $pin_room um of its pins"
      incr macro_faults
    }
    lassign [pin_edge $other] other_side other_edge
    set shared_x [expr {min($x1, [lindex $other_box 2]) - max($x0, [lindex $other_box 0])}]
    if {$other_side ne $side && $shared_x > 0} {
      set gap [expr {$side eq "top" ? $other_edge - $edge : $edge - $other_edge}]
      if {$gap > 0 && $gap < $facing_channel_min - 1e-6} {
        fail macro_pins "$name and [plain_name $other] face each other across [format %.1f $gap] um"
        incr macro_faults
      }
    }
  }
}

# Cells in halos, found row by row over the cells' own boxes.
set halo_boxes [lmap inst $macros { grow [box_of $inst] [expr {$halo - 1e-6}] }]
set cells_in_halo 0
foreach inst $cells {
  set box [box_of $inst]
  foreach halo_box $halo_boxes {
    if {[overlap $box $halo_box]} {
      incr cells_in_halo
      if {$cells_in_halo <= 5} {
        fail macro_halo "[plain_name $inst] lies within the halo of a macro"
      }
      break
    }
  }
}
if {$cells_in_halo > 0} {
  incr macro_faults
}
figure cells_in_halo $cells_in_halo
if {$macro_faults == 0} {
  pass macro_placement "orientations R0 or MX, on grid, $halo um halos clear, pin edges facing channels"
}

# PINS
set pin_faults 0
foreach {patterns edge} $pin_edges {
  set found 0
  foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr found
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail pins "$name has no pin"
      incr pin_faults
      continue
    }
    foreach bpin $pins {
      foreach shape [$bpin getBoxes] {
        set layer [$shape getTechLayer]
        set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        set y [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        set actual inside
        foreach {side on_edge} [list \
            bottom [expr {[$shape yMin] == [$die yMin]}] top [expr {[$shape yMax] == [$die yMax]}] \
            left [expr {[$shape xMin] == [$die xMin]}] right [expr {[$shape xMax] == [$die xMax]}]] {
          if {$on_edge} {
            set actual $side
          }
        }
        if {$actual ne $edge} {
          fail pins "$name is on the $actual edge, expected $edge"
          incr pin_faults
        }
        if {[$layer getRoutingLevel] > [[$tech findLayer $signal_layer_max] getRoutingLevel]} {
          fail pins "$name is on [$layer getName], above $signal_layer_max"
          incr pin_faults
        }
        dict set pin_x $name $x
      }
    }
  }
  if {$found == 0} {
    fail pins "no port matches $patterns"
    incr pin_faults
  }
}
if {$pin_faults == 0} {
  set clock_x [dict get $pin_x clk]
  if {abs($clock_x - $die_width / 2) > $clock_middle_share * $die_width} {
    fail pins "clk at x [format %.1f $clock_x] um is not at mid-south"
    incr pin_faults
  }
  dict for {name x} $pin_x {
    foreach pattern $test_pins {
      if {[string match $pattern $name] && abs($x - $clock_x) > $test_pin_reach} {
        fail pins "$name lies [format %.0f [expr {abs($x - $clock_x)}]] um from the clock pin"
        incr pin_faults
      }
    }
  }
}
if {$pin_faults == 0} {
  pass pins "record west, flush east, AXI4-Lite north, clock, reset, phase and test ports mid-south"
}

# SCAN CHAINS
# Chains and the enable tree are followed through buffers and inverters, counting inversions.
proc repeater_output {inst} {
  set cell [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_} $cell]} {
    return [list [$inst findITerm X] 0]
  }
  if {[regexp {^sg13g2_inv_} $cell]} {
    return [list [$inst findITerm Y] 1]
  }
  return {}
}

# Loads reached from a net: {kind object inversions}, where kind is the load pin's name or port.
proc follow {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set repeater [repeater_output $inst]
    if {[llength $repeater] > 0} {
      lassign $repeater output inverts
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[follow [$output getNet] [expr {$inversions + $inverts}]]
      }
    } else {
      lappend found [list [[$iterm getMTerm] getName] $inst $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops $inst 0
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    lappend plain_flops $inst
  }
}
set chain_faults 0
if {[llength $plain_flops] > 0} {
  fail scan "[llength $plain_flops] flops have no scan input, such as [plain_name [lindex $plain_flops 0]]"
  incr chain_faults
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail scan "scan_in\[$chain\] is missing or unconnected"
    incr chain_faults
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while 1 {
    set next [lsearch -all -inline -regexp [follow $net] {^(SCD|port [^ ]+ [0-9]+$)}]
    set next [lmap load $next {
      if {[lindex $load 0] eq "port" && ![string match scan_out* [plain_name [lindex $load 1]]]} continue
      set load
    }]
    if {[llength $next] != 1} {
      fail scan "chain $chain branches or stops after $length flops ([llength $next] successors)"
      incr chain_faults
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[plain_name $object] ne "scan_out\[$chain\]"} {
        fail scan "chain $chain ends on [plain_name $object]"
        incr chain_faults
      }
      break
    }
    if {![dict exists $scan_flops $object] || [dict get $scan_flops $object] > 0} {
      fail scan "chain $chain reaches [plain_name $object] a second time"
      incr chain_faults
      break
    }
    dict set scan_flops $object [expr {$chain + 1}]
    incr length
    set last $object
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail scan "chain $chain stops at [plain_name $object], whose Q is unconnected"
      incr chain_faults
      break
    }
  }
  if {$last ne "" && [regexp $chain_no_tail [plain_name $last]]} {
    fail scan "chain $chain ends on synchronizer stage [plain_name $last]"
    incr chain_faults
  }
  lappend lengths $length
}
set orphans [llength [lsearch -all -exact [dict values $scan_flops] 0]]
if {$orphans > 0} {
  fail scan "$orphans scan flops are on no chain"
  incr chain_faults
}
if {[llength $lengths] == $chain_count} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  figure scan_chain_lengths [join $lengths ,]
  if {$longest - $shortest > 1} {
    fail scan "chain lengths $shortest to $longest are not balanced"
    incr chain_faults
  }
}
if {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} {
  fail scan "the block has more than $chain_count scan inputs"
  incr chain_faults
}

# Scan enable: every SCE pin hangs off scan_en through a buffer tree, with an even number of inversions.
set enable_net [[$block findBTerm $scan_enable] getNet]
set reached {}
foreach load [follow $enable_net] {
  lassign $load pin inst inversions
  if {$pin eq "SCE" && $inversions % 2 == 0} {
    dict set reached $inst 1
  }
}
foreach inst $cells {
  if {[$inst findITerm SCE] ne "NULL" && ![dict exists $reached $inst]} {
    fail scan "SCE of [plain_name $inst] is not on $scan_enable"
    incr chain_faults
    break
  }
}
set port_loads 0
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr port_loads
  }
}
figure scan_enable_port_loads $port_loads
if {$port_loads > 8} {
  fail scan "$scan_enable drives $port_loads pins without a buffer tree"
  incr chain_faults
}
if {$chain_faults == 0} {
  pass scan "$chain_count chains of $shortest to $longest flops hold all [dict size $scan_flops], enable buffered"
}

# LAYERS
set layer_faults 0
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$min_layer ne $signal_layer_min || $max_layer ne $signal_layer_max} {
  fail layers "signals route on $min_layer to $max_layer, expected $signal_layer_min to $signal_layer_max"
  incr layer_faults
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set used {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        dict set used [[$via getTopLayer] getName] 1
      } else {
        dict set used [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer [dict keys $used] {
    if {$layer in $chip_layers} {
      fail layers "[plain_name $net] uses $layer, which belongs to the chip"
      incr layer_faults
    }
  }
  if {![dict exists $used $supply_pin_layer]} {
    fail layers "[plain_name $net] has no straps on $supply_pin_layer"
    incr layer_faults
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
          fail layers "supply pin [plain_name $bterm] is on [[$shape getTechLayer] getName]"
          incr layer_faults
        }
      }
    }
  }
}
if {$layer_faults == 0} {
  pass layers "signals on $signal_layer_min to $signal_layer_max, supply pins on $supply_pin_layer,\
    nothing on [join $chip_layers]"
}

# DENSITY
# Placed cell area over free room in each region of the plan and in the areas west and east of the
# histogram array.
set macro_boxes [lmap inst $macros { box_of $inst }]
proc free_area {box} {
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach macro $::macro_boxes {
    lassign [grow $macro $::halo] mx0 my0 mx1 my1
    set width [expr {min($x1, $mx1) - max($x0, $mx0)}]
    set height [expr {min($y1, $my1) - max($y0, $my0)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area - $width * $height}]
    }
  }
  return $area
}

# Placement keeps the boxes of its regions in the database as properties plan_region_UNIT.
set areas {}
foreach property [odb::dbProperty_getProperties $block] {
  if {[regexp {^plan_region_(.+)$} [$property getName] match unit]} {
    set values [$property getValue]
    if {[llength $values] == 0 || [llength $values] % 4 != 0} {
      fail density "region $unit has a box list of [llength $values] numbers"
      continue
    }
    set boxes {}
    foreach {x0 y0 x1 y1} $values {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
    dict set areas $unit $boxes
  }
}
if {[dict size $areas] == 0} {
  fail density "the database holds no plan regions"
}
set bank_boxes [lmap inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} { box_of $inst } else continue
}]
set array_x0 [tcl::mathfunc::min {*}[lmap box $bank_boxes { lindex $box 0 }]]
dict set areas west [list [list $core_x0 $core_y0 $array_x0 $core_y1]]
dict set areas east [list [list $array_x0 $core_y0 $core_x1 $core_y1]]

set placed {}
foreach inst $cells {
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  dict for {name boxes} $areas {
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        dict set placed $name [expr {([dict exists $placed $name] ? [dict get $placed $name] : 0.0) + $area}]
        break
      }
    }
  }
}
set density_faults 0
dict for {name boxes} $areas {
  set room 0.0
  foreach box $boxes {
    set room [expr {$room + [free_area $box]}]
  }
  set used [expr {[dict exists $placed $name] ? [dict get $placed $name] : 0.0}]
  set density [expr {$room > 0 ? $used / $room : 0.0}]
  figure density_$name [format %.3f $density]
  if {$density > $density_max} {
    fail density [format "%s is %.0f%% full, over %.0f%%" $name [expr {100 * $density}] [expr {100 * $density_max}]]
    incr density_faults
  }
}
if {$density_faults == 0 && [dict size $areas] > 2} {
  pass density "every region at most [format %.0f [expr {100 * $density_max}]]% full"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all items pass"
