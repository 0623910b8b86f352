source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_stage 3_place
apply_dont_use
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
unset_case_analysis [get_ports scan_en]

# Estimates from the extraction rules price the trunk at its routed width. With the wire values alone the
# builder read the long trunk branches up to 0.29 ns slower than extraction did, and balanced against that.
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# MACRO CLOCK PINS
# The SRAM clock pins come off the clock before the tree is built and are hung back on it afterwards, each at a
# point that clocks the macro ahead of its own flops. Left on the net, they are balanced with the flops and
# every live macro input needs about twice the hold buffering.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "CTS detached [llength [concat {*}[dict values $macro_clock_pins]]] clock pins of [dict size $macro_clock_pins] macros"

# TREE
# The Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks. The skew bound keeps
# the builder from spending skew on data paths, because the macro offsets below take most of the 0.6 ns. The
# builder spaces the root's buffers itself: every distance given to it (160 to 600 um) deepened the tree, to
# 3.7 ns of insertion at 160 um against 1.85 ns without one. Left to itself it also clustered flops along an
# SRAM's pin row into leaf nets of 1.6 mm, whose far ends came 0.25 ns after their neighbours, so clusters
# span 150 um at most.
set tree_skew 0.15
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 150 -max_skew $tree_skew \
  -apply_ndr none -root_buf sg13g2_buf_16
estimate_parasitics -placement

# Late arrival at slow of the rising edge of whichever clock reaches the pin.
proc rise_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  return ""
}

# Names keep their escapes, so that brackets in them match themselves.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# Flops that launch into a macro pin or capture from it, through repair buffers and inverters only.
proc macro_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      continue
    }
    set front [list $net]
    for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach pin [$net getITerms] {
          set inst [$pin getInst]
          if {$inst eq $macro} {
            continue
          }
          set clock [$inst findITerm CLK]
          if {[$iterm isInputSignal] && [$pin isOutputSignal]} {
            if {$clock ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
              dict set flops $clock 1
            } elseif {[is_repeater $inst]} {
              lappend next [[$inst findITerm A] getNet]
            }
          } elseif {[$iterm isOutputSignal] && [$pin isInputSignal]} {
            if {$clock ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
              dict set flops $clock 1
            } elseif {[is_repeater $inst]} {
              lappend next [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            }
          }
        }
      }
      set front [lsearch -all -inline -not $next NULL]
    }
  }
  dict keys $flops
}

# Nets of the tree that carry the clock upright and ungated, with their arrival at the driver and a load to spare.
proc tree_taps {} {
  set taps {}
  set front [list $::clock_net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set loads 0
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
          set inst [$pin getInst]
          if {[is_repeater $inst]} {
            lappend next [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
          }
        }
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && $loads < 8} {
        set arrival [rise_arrival [get_pins [pin_name $driver]]]
        if {$arrival ne ""} {
          lappend taps [list $net $arrival {*}[pin_point $driver]]
        }
      }
    }
    set front $next
  }
  return $taps
}

proc output_of {inst} {
  $inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
}

# MACRO TAP SETTINGS
# Each macro gets a buffer of its own, fed from a tree net that clocks the macro 0.3 to 0.45 ns ahead of every one
# of its flops. The search aims at the middle and counts a flop as missing 35 ps inside either bound, because
# routing moves a macro against its flops by up to 30 ps.
set offset_goal 0.375
set offset_low 0.335
set offset_high 0.415
set window_low 0.30
set window_high 0.45

# Offsets of the macro's flops, lowest and highest, and how far they fall outside the bounds.
proc measure {hanger} {
  set macro [rise_arrival [get_pins [pin_name [lindex [dict get $hanger pins] 0]]]]
  set arrivals [lmap flop [dict get $hanger flops] { rise_arrival [get_pins $flop] }]
  set low [expr {[tcl::mathfunc::min {*}$arrivals] - $macro}]
  set high [expr {[tcl::mathfunc::max {*}$arrivals] - $macro}]
  set miss [expr {max(0.0, $::offset_low - $low, $high - $::offset_high)}]
  list $miss $low $high
}

proc report_macro_taps {stage} {
  set misses 0
  dict for {macro hanger} $::hangers {
    lassign [measure $hanger] miss low high
    if {$miss > 0} {
      incr misses
    }
    set buffer [dict get $hanger buffer]
    puts [format "%s %-40s flops %4d offsets %.3f to %.3f ns, margins %.3f and %.3f ns, %s fed from %s" $stage \
      [dict get $hanger name] [llength [dict get $hanger flops]] $low $high [expr {$low - $::window_low}] \
      [expr {$::window_high - $high}] [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName]]
  }
  puts "$stage $misses macros outside the offset bounds"
}

# SIZING
# Last, a macro still outside the bounds tries each size of its buffer, one macro at a time because neighbours
# share taps: a smaller buffer clocks the macro later, a larger one earlier. The best size tried is kept.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc score {hanger} {
  lassign [measure $hanger] miss low high
  expr {10 * $miss + abs(($low + $high) / 2 - $::offset_goal)}
}

proc size_macro_taps {} {
  set db [ord::get_db]
  dict for {macro hanger} $::hangers {
    if {[lindex [measure $hanger] 0] == 0} {
      continue
    }
    set buffer [dict get $hanger buffer]
    unset_dont_touch [get_cells [$buffer getName]]
    set best [list [score $hanger] [[$buffer getMaster] getName]]
    foreach size $::buffer_sizes {
      if {$size eq [[$buffer getMaster] getName]} {
        continue
      }
      $buffer swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set trial [score $hanger]
      if {$trial < [lindex $best 0]} {
        set best [list $trial $size]
      }
    }
    $buffer swapMaster [$db findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set_dont_touch [get_cells [$buffer getName]]
  }
}

# MACRO TAPS
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set taps [tree_taps]
puts "CTS [llength $taps] tree nets can take a macro"
foreach tap $taps {
  set net [lindex $tap 0]
  dict set tap_loads $net [llength [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]]
}

# The buffer stands either beside the macro, where a strong tap drives the wire, or beside the tap's driver, where a
# weak tap would slow its own flops under the wire.
proc hang {macro tap place} {
  set hanger [dict get $::hangers $macro]
  set buffer [dict get $hanger buffer]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    dict incr ::tap_loads [$input getNet] -1
    $input disconnect
  }
  $input connect $tap
  if {$place eq "tap"} {
    $buffer setLocation {*}[[[$tap getFirstOutput] getInst] getLocation]
  } else {
    $buffer setLocation [dict get $hanger x] [dict get $hanger y]
  }
  dict incr ::tap_loads $tap
  dict set ::hangers $macro tap [list $tap $place]
}

set hangers {}
dict for {macro pins} $macro_clock_pins {
  set name [string map {\\ {}} [$macro getName]]
  set flops [macro_flops $macro]
  if {![llength $flops]} {
    error "no flop found at the pins of $name"
  }
  set arrivals [lmap pin $flops { rise_arrival [get_pins [pin_name $pin]] }]
  set flop_middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]

  set xs [lmap pin $pins { lindex [pin_point $pin] 0 }]
  set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pin_y [lindex [pin_point [lindex $pins 0]] 1]
  set box [$macro getBBox]
  set outward [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
  set edge_y [expr {$outward < 0 ? [$box yMin] : [$box yMax]}]
  set buffer_x [expr {round($pin_x)}]
  set buffer_y [expr {round($edge_y + $outward * 24 * $dbu)}]

  set buffer [odb::dbInst_create $block $buffer_master "cts_macro_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  set net [odb::dbNet_create $block "[$buffer getName]_clk"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  # Taps within 400 um promise a macro arrival: the tap's own, 0.15 ns of buffer and about 0.15 ps a micron of wire.
  set candidates {}
  foreach tap $taps {
    lassign $tap tap_net arrival x y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    if {$distance <= 400} {
      foreach place {macro tap} {
        lappend candidates [list $tap_net $place [expr {$arrival + 0.15 + 0.00015 * $distance}]]
      }
    }
  }
  dict set hangers $macro [dict create name $name buffer $buffer pins $pins flops [lmap pin $flops { pin_name $pin }] \
    goal [expr {$flop_middle - $offset_goal}] candidates $candidates errors {macro {} tap {}} tap NULL promise 0.0 \
    miss 1.0 best {} x $buffer_x y $buffer_y]
}

# Next tap to try: the one whose promise, corrected by the mean error of the taps tried so far, is nearest the goal.
proc next_tap {macro} {
  set hanger [dict get $::hangers $macro]
  set best ""
  foreach candidate [dict get $hanger candidates] {
    lassign $candidate net place promise
    if {[dict get $::tap_loads $net] >= 8} {
      continue
    }
    set errors [dict get $hanger errors $place]
    set correction [expr {[llength $errors] ? [tcl::mathop::+ {*}$errors] / [llength $errors] : 0.0}]
    set gap [expr {abs($promise + $correction - [dict get $hanger goal])}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $candidate]
    }
  }
  lindex $best 1
}

# The promise is rough, and a tap that also clocks some of the macro's own flops makes them later once it carries
# the macro. Taps are therefore tried and measured, flops included, each promise corrected by the errors seen so
# far, until every flop lands inside the bounds. The best tap tried is kept otherwise.
for {set round 1} {$round <= 30} {incr round} {
  set trials 0
  dict for {macro hanger} $hangers {
    if {[dict get $hanger miss] == 0} {
      continue
    }
    set candidate [next_tap $macro]
    if {$candidate eq ""} {
      continue
    }
    lassign $candidate net place promise
    hang $macro $net $place
    dict set hangers $macro promise $promise
    dict set hangers $macro candidates [lsearch -all -inline -not -exact [dict get $hangers $macro candidates] $candidate]
    incr trials
  }
  if {!$trials} {
    break
  }
  estimate_parasitics -placement
  dict for {macro hanger} $hangers {
    lassign [measure $hanger] miss low high
    dict set hangers $macro miss $miss
    set arrival [rise_arrival [get_pins [pin_name [lindex [dict get $hanger pins] 0]]]]
    set place [lindex [dict get $hanger tap] 1]
    dict set hangers $macro errors $place [concat [dict get $hangers $macro errors $place] \
      [expr {$arrival - [dict get $hangers $macro promise]}]]
    set score [expr {10 * $miss + abs(($low + $high) / 2 - $offset_goal)}]
    dict set hangers $macro best [lsort -real -index 0 \
      [concat [dict get $hangers $macro best] [list [list $score [dict get $hanger tap]]]]]
  }
}

# Each macro goes back to the best tap it tried that still has a load to spare, since another macro may have taken
# its best since; its current tap always has room for it.
dict for {macro hanger} $hangers {
  set current [dict get $hanger tap]
  foreach tried [dict get $hanger best] {
    set tap [lindex $tried 1]
    if {$tap eq $current} {
      break
    }
    if {[lindex $tap 0] eq [lindex $current 0] || [dict get $tap_loads [lindex $tap 0]] < 8} {
      hang $macro {*}$tap
      break
    }
  }
  set_dont_touch [get_cells [[dict get $hanger buffer] getName]]
}
estimate_parasitics -placement
size_macro_taps
report_macro_taps CTS

# CLOCK TRUNK
# Nets of the tree that feed only tree buffers form the trunk, routed at double width and spacing on Metal4 and Metal5.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk 0
set front [list $clock_net]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set repeaters {}
    set others 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        if {[is_repeater [$pin getInst]]} {
          lappend repeaters [$pin getInst]
        } else {
          incr others
        }
      }
    }
    if {!$others && [llength $repeaters]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      set_net_routing -layers Metal4-Metal5 [get_nets [$net getName]]
      incr trunk
      foreach inst $repeaters {
        lappend next [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      }
    }
  }
  set front $next
}
puts "CTS trunk of $trunk nets"

# TIMING AFTER THE TREE
# Repair goes back to the wire values that the later stages estimate with, so that what it leaves is judged
# alike at global route.
set_estimate_model openroad
# Port budgets count from the mean register arrival, which the constraints find once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
add_shift_scene
signoff_rc_estimates [dict keys $rc_scenes]
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/4_cts_timing_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/4_cts_hold_$scene.rpt
}
report_checks -path_delay min -scenes shift_fast -group_path_count 5 -format full_clock_expanded \
  > $reports_dir/4_cts_hold_shift_fast.rpt
puts [format "CTS hold %.3f ns at slow, %.3f ns at fast, %.3f ns in shift at fast" \
  [worst_slack -min -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]
report_failing_paths -format tsv -slack_max 0.5 -file $reports_dir/4_cts_paths.tsv
report_clock_latency
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_design_area

write_stage 4_cts
