source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set eco_script [info script]
read_stage 6_final
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
add_shift_scene
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set once the stage extracts with the technology LEF's via resistance (CLOCKS ON SIGN-OFF'S VIA RESISTANCE).
set lef_vias 0

# Violations of the slew and load limits at one scene, by kind.
proc limit_misses {scene} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scene $scene }
  set kind ""
  set counts {slew 0 capacitance 0}
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [regexp {\(VIOLATED\)} $line]} {
      dict incr counts $kind
    }
  }
  return $counts
}

proc report_limits {stage} {
  foreach scene {slow fast} {
    puts "$stage $scene limit misses: [limit_misses $scene]"
  }
  puts [format "%s setup %.3f ns at slow, hold %.3f ns at slow, %.3f ns at fast, %.3f ns in shift at fast" $stage \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast] \
    [worst_slack -min -scene shift_fast]]
}

# ROUTED PARASITICS
# Every extraction of the stage is sign-off's: the LEF's vias, and each corner's capacitance factor.
signoff_parasitics $results_dir/7_eco_rc
report_check_types -max_slew -max_capacitance -violators -scene slow
report_limits "ECO before"

# NET NAMES OF PORTS
# Synthesis names the tie-low net after the first port that it ties, scan_out[0]. Once placement takes out the
# buffer behind it, the net keeps that name, and the scan stitch then moves the port to its chain's last flop and
# leaves the net on the tie cell and the logic that reads the constant. Sign-off's structure check reads a net that
# bears a port's name as that port, so the tie and the chain would fight there; such a net takes another name.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    set name "[string map {[ _ ] _} [$bterm getName]]const"
    $net rename $name
    puts "ECO net [$bterm getName], not the port's own, renamed $name"
  }
}

# LANE TAP LAYERS
# Placement kept the lane tap nets and their repeaters to Metal4 and Metal5 so that the global router would not
# lead them round the crowded column east of the record buffers. Routed, they keep their wires; a net that a
# round below routes again may take any layer, since a resized repeater on those two layers left the router
# with ten Metal5 spacing faults over record buffer 1 that 46 passes did not clear.
proc tap_tree_nets {} {
  set front [get_pins -hierarchical {u_coef.lane_coef*/Q}]
  set nets {}
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      set net [get_nets -of_objects $pin]
      lappend nets $net
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
        }
      }
    }
    set front $next
  }
  return $nets
}
set tap_nets [tap_tree_nets]
set_net_routing -reset $tap_nets
puts "ECO lane tap nets free of their layer range: [llength $tap_nets]"

# EDIT ROUNDS
# Each round locks the placed cells, so that legalization moves only new and resized cells, then routes again
# the nets of every cell that changed and extracts the result for the next round.
remove_fillers
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

proc start_edits {} {
  global_route -start_incremental
  set ::rewired {}
  set ::placed {}
  set ::before {}
  foreach inst [$::block getInsts] {
    dict set ::before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend ::placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
}

proc finish_edits {round} {
  foreach inst $::placed {
    if {[lindex [dict get $::before $inst] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $::placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  set changed 0
  foreach inst [$::block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $::before $inst] && [dict get $::before $inst] eq $now} {
      continue
    }
    incr changed
    lappend ::rewired {*}[$inst getITerms]
  }
  foreach iterm $::rewired {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched $net 1
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO round $round: $changed new, resized or moved cells, [dict size $touched] nets routed again"
  global_route -end_incremental
  # A round that changed nothing leaves the routes and the extraction as they are. One that only moved
  # connections routes their nets.
  if {!$changed && ![dict size $touched]} {
    return 0
  }

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $::reports_dir/7_eco_route_drc_$round.rpt -verbose 1 -droute_time_limit 1800
  set_thread_count $::env(THREADS)
  finish_route
  signoff_parasitics $::results_dir/7_eco_rc
  report_limits "ECO round $round"
  return $changed
}

# MACRO CLOCKS
proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  error "no rising clock at [get_full_name $pin]"
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc output_of {inst} {
  $inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
}

# Flops that launch into a macro input or capture its output, through buffers and inverters only.
proc macro_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [regexp {CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set input [$iterm isInputSignal]
    set front [list $net]
    for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach pin [$net getITerms] {
          set inst [$pin getInst]
          if {$inst eq $macro || ($input ? ![$pin isOutputSignal] : ![$pin isInputSignal])} {
            continue
          }
          if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            dict set flops [pin_of [$inst findITerm CLK]] 1
          } elseif {[is_repeater $inst]} {
            lappend next [[expr {$input ? [$inst findITerm A] : [output_of $inst]}] getNet]
          }
        }
      }
      set front [lsearch -all -inline -not $next NULL]
    }
  }
  dict keys $flops
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [lmap iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { set iterm } else continue
  }]
  dict set macros $inst [dict create name [string map {\\ {}} [$inst getName]] pins $pins \
    clock_pins [lmap iterm $pins { pin_of $iterm }] flops [macro_flops $inst]]
}

# Offsets of a macro's flops, lowest and highest, the edge at its clock pins, and the score of the three: the
# distance outside 0.335 to 0.415 ns, 35 ps inside the window, weighs ten times the distance of the middle from
# 0.375 ns, and the distances of every flop outside it add up, so that a step which moves only some of the flops
# still counts. A flop outside the window itself weighs a hundred times more: without that term a macro whose few
# late flops needed it 45 ps later stayed put, because the later clock took its many other flops under 0.335 ns. An edge over 0.5 ns rules a size out: the pin allows 0.595 ns at slow, but only 0.476 ns at
# typical and 0.38 ns at fast.
set offset_low 0.335
set offset_high 0.415
set window_low 0.30
set window_high 0.45
set offset_goal 0.375
set macro_slew_max 0.5

proc measure {macro} {
  set hanger [dict get $::macros $macro]
  set clock [tcl::mathfunc::max {*}[lmap pin [dict get $hanger clock_pins] { late_arrival $pin }]]
  set slew [tcl::mathfunc::max {*}[lmap pin [dict get $hanger clock_pins] { get_property $pin slew_max }]]
  set arrivals [lmap pin [dict get $hanger flops] { late_arrival $pin }]
  set low [expr {[tcl::mathfunc::min {*}$arrivals] - $clock}]
  set high [expr {[tcl::mathfunc::max {*}$arrivals] - $clock}]
  set miss [expr {max(0.0, $::offset_low - $low, $high - $::offset_high)}]
  set excess 0.0
  set outside 0.0
  foreach arrival $arrivals {
    set offset [expr {$arrival - $clock}]
    set excess [expr {$excess + max(0.0, $::offset_low - $offset, $offset - $::offset_high)}]
    set outside [expr {$outside + max(0.0, $::window_low - $offset, $offset - $::window_high)}]
  }
  set score [expr {10 * $miss + $excess + 100 * $outside + abs(($low + $high) / 2 - $::offset_goal) \
    + ($slew > $::macro_slew_max ? 100 : 0)}]
  list $score $low $high $slew $clock
}

proc report_macros {stage} {
  dict for {macro hanger} $::macros {
    lassign [measure $macro] score low high slew clock
    set buffers [lmap pin [dict get $hanger pins] { [[[$pin getNet] getFirstOutput] getInst] getName }]
    puts [format "%s %-40s clock %.3f ns, edge %.3f ns, offsets %.3f to %.3f ns, margins %.3f and %.3f ns, driven by %s" \
      $stage [dict get $hanger name] $clock $slew $low $high [expr {$low - $::window_low}] \
      [expr {$::window_high - $high}] [lsort -unique $buffers]]
  }
}

report_macros "ECO before"

# ROUND 1: SRAM CLOCK EDGE AND LIMITS
# A macro clock buffer beside its tap drives the whole wire to the SRAM, and where that buffer is small the
# edge at the pins breaks their limit. A second buffer beside the pins splits the wire. It also delays the
# macro, which is wanted where the macro runs too early and its buffer is already the smallest. The next
# round sizes both buffers on extracted wires.
start_edits
set pin_buffers {}
dict for {macro hanger} $macros {
  lassign [measure $macro] score low high slew
  set smallest [lmap iterm [dict get $hanger pins] {
    expr {[[[[[$iterm getNet] getFirstOutput] getInst] getMaster] getName] eq "sg13g2_buf_1"}
  }]
  set early [expr {[lindex $smallest 0] && ($low + $high) / 2 - $offset_goal > 0.03}]
  if {$slew <= $macro_slew_max && !$early} {
    continue
  }
  set pins [dict get $hanger pins]
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $pins { expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0} }]] \
    / [llength $pins] / $dbu}]
  set box [$macro getBBox]
  set pin_y [[[lindex $pins 0] getBBox] yMin]
  set outward [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
  set y [expr {(($outward < 0 ? [$box yMin] : [$box yMax]) + $outward * 8 * $dbu) / double($dbu)}]
  set name [regsub -all {[^A-Za-z0-9]+} [dict get $hanger name] _]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [dict get $hanger clock_pins] \
    -location [list $x $y] -buffer_name eco_macro_$name -net_name eco_macro_${name}_clk]
  set buffer [$block findInst [get_full_name $buffer]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  dict set pin_buffers $macro $buffer
  puts [format "ECO %s clock edge %.3f ns, %s at %.1f %.1f" [dict get $hanger name] $slew [$buffer getName] $x $y]
}

# The misses lie on long nets from the coefficient store to the lanes. Repair keeps 30% of each limit in
# hand, because sign-off extracts more capacitance than the router's rules do.
repair_design -slew_margin 30 -cap_margin 30
finish_edits 1
report_macros "ECO round 1"

# ROUND 2: MACRO CLOCK BUFFERS
# On the extracted wires each macro clock buffer tries every size and keeps the best for all macros together,
# because a buffer's input load moves the neighbours that share its tap. A macro with a buffer at its pins
# sizes that one too.
proc total_score {} {
  tcl::mathop::+ 0.0 {*}[lmap macro [dict keys $::macros] { lindex [measure $macro] 0 }]
}

# Tries every size of a buffer and keeps the best; a size that fails the guard is not kept.
# The tree builds gated subtrees with inverters as often as with buffers; each keeps to its own kind.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set inverter_sizes {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
proc sizes_of {inst} {
  expr {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]] ? $::inverter_sizes : $::buffer_sizes}
}
proc is_clock_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc size_buffer {buffer guard} {
  set cell [get_cells [$buffer getName]]
  unset_dont_touch $cell
  set best [list [total_score] [[$buffer getMaster] getName]]
  foreach size [sizes_of $buffer] {
    if {$size eq [[$buffer getMaster] getName]} {
      continue
    }
    replace_cell $cell $size
    set trial [total_score]
    if {$trial < [lindex $best 0] && [{*}$guard $buffer]} {
      set best [list $trial $size]
    }
  }
  replace_cell $cell [lindex $best 1]
  set_dont_touch $cell
}

# On the LEF's vias a macro may not come before the earliest sink, which would widen the skew.
proc any_buffer {buffer} {
  if {!$::lef_vias} {
    return 1
  }
  foreach pin [sinks_below $buffer] {
    if {[late_arrival $pin] < $::register_early} {
      return 0
    }
  }
  return 1
}

# Flops that the macro's own clock can't bring inside the window all share a few leaf nets, since a leaf
# drives the flops beside one stretch of the macro's pins. Their leaf buffers try every size too. A size is
# kept only where every register below the buffer stays inside the spread that the register tree already
# has, so the skew over every sink does not grow, and keeps its clock edge within 0.2 ns at slow. Sign-off
# allows 0.15 ns at typical, which a sg13g2_buf_1 leaf with eight flops broke at 0.24 ns at slow.
proc flop_inst {pin} {
  regexp {^(.*)/CLK$} [get_full_name $pin] -> name
  $::block findInst $name
}

proc leaf_driver {pin} {
  set driver [[[[flop_inst $pin] findITerm CLK] getNet] getFirstOutput]
  expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}
}

proc leaf_inside {buffer} {
  foreach iterm [[[output_of $buffer] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
      set arrival [late_arrival [pin_of $iterm]]
      if {$arrival < $::register_early || $arrival > $::register_late
          || [get_property [pin_of $iterm] slew_max] > $::register_slew_max} {
        return 0
      }
    } elseif {[is_clock_repeater $inst] && ![leaf_inside $inst]} {
      return 0
    }
  }
  return 1
}

# The repeater above a clock repeater: the one that drives it, or where a clock gate drives it, the one that
# clocks the gate, which moves the gate's whole group.
proc clock_parent {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set above [$driver getInst]
  if {[$above findITerm GCLK] ne "NULL"} {
    set driver [[[$above findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set above [$driver getInst]
  }
  expr {[is_clock_repeater $above] ? $above : "NULL"}
}

# A leaf already at the end of the size range hands the step to the repeater above it.
proc leaf_step {driver early} {
  set master [[$driver getMaster] getName]
  set sizes [sizes_of $driver]
  if {($early && $master eq [lindex $sizes 0]) || (!$early && $master eq [lindex $sizes end])} {
    set parent [clock_parent $driver]
    if {$parent ne "NULL"} {
      return $parent
    }
  }
  return $driver
}

set register_slew_max 0.2
set register_arrivals {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
    lappend register_arrivals [late_arrival [pin_of [$inst findITerm CLK]]]
  }
}
set register_early [tcl::mathfunc::min {*}$register_arrivals]
set register_late [tcl::mathfunc::max {*}$register_arrivals]
puts [format "ECO registers clocked from %.3f to %.3f ns" $register_early $register_late]

proc size_clock_buffers {} {
  dict for {macro hanger} $::macros {
    set buffers [lsort -unique [lmap pin [dict get $hanger pins] { [[$pin getNet] getFirstOutput] getInst }]]
    if {[dict exists $::pin_buffers $macro]} {
      set buffers [list [[[[[dict get $::pin_buffers $macro] findITerm A] getNet] getFirstOutput] getInst] {*}$buffers]
    }
    foreach buffer $buffers {
      size_buffer $buffer any_buffer
    }

    # The tap that feeds the macro's buffer steps the macro by less than the buffer's own sizes do.
    set tap [[[[lindex $buffers 0] findITerm A] getNet] getFirstOutput]
    if {[lindex [measure $macro] 0] > 0 && $tap ne "NULL"
        && [is_clock_repeater [$tap getInst]]} {
      size_buffer [$tap getInst] leaf_inside
    }
  }

  set leaves {}
  set parents {}
  dict for {macro hanger} $::macros {
    set clock [lindex [measure $macro] 4]
    foreach pin [dict get $hanger flops] {
      set offset [expr {[late_arrival $pin] - $clock}]
      set driver [leaf_driver $pin]
      if {($offset < $::offset_low || $offset > $::offset_high) && $driver ne "NULL" && [is_clock_repeater $driver]} {
        set leaf [leaf_step $driver [expr {$offset < $::offset_low}]]
        dict set leaves $leaf 1
        set parent [clock_parent $leaf]
        if {$parent ne "NULL"} {
          dict set parents $parent 1
        }
      }
    }
  }
  puts "ECO [dict size $leaves] leaf buffers drive flops outside their macro's window"
  foreach buffer [dict keys $leaves] {
    size_buffer $buffer leaf_inside
  }

  # A leaf's own sizes span about 30 ps and are not monotonic, so the buffer that drives it tries its sizes too,
  # which moved the leaves of one routed SRAM by another 45 ps.
  foreach buffer [dict keys $parents] {
    if {![dict exists $leaves $buffer]} {
      size_buffer $buffer leaf_inside
    }
  }
}

proc macros_outside {} {
  set count 0
  dict for {macro hanger} $::macros {
    lassign [measure $macro] score low high
    if {$low < $::offset_low || $high > $::offset_high} {
      incr count
    }
  }
  return $count
}

start_edits
size_clock_buffers
report_macros "ECO sized"

# The stage extracts on sign-off's corners, whose setup at slow read within 9 ps of sign-off's on release 1.2's
# design (run record Release 1.3 speed grade); release 1.2 aimed for 0.3 ns on nominal capacitance. Setup repair
# aims for setup_margin. It leaves the clock tree alone, which the sizing above has just set.
set setup_margin 0.1
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# A later macro clock takes hold slack from the macro's inputs.
repair_timing -hold -hold_margin 0.03
repair_design -slew_margin 30 -cap_margin 30
finish_edits 2
report_macros "ECO round 2"

# HOLD BUFFER TRIM
# Hold repair overshoots on the paths into the SRAMs: one data input of bank 3 got seven buffers at the tree
# stage where four met both corners with 0.05 ns in hand, and the routed design kept 0.28 ns at fast and 0.66 ns
# at slow there. Each chain of hold buffers is therefore shortened from its driver's end, as far as the worst
# path through it keeps trim_margin at both corners on this extraction. Sign-off's fast corner reads hold up to
# 35 ps worse than this extraction, hence the margin. Chains are taken one at a time, so that a later chain on
# the same path sees the earlier cut. Chains on port paths stay whole: their budgets count from the mean
# register arrival that sign-off measures itself, and cut chains there missed hold by 10 ps at sign-off.
# Scan shift paths into SCD keep trim_scan_margin, because their slack is mostly clock skew, which sign-off's
# fast corner read up to 0.11 ns worse than this extraction on one of them.
set trim_margin 0.08
set trim_scan_margin 0.15
set hold_pattern {^hold[0-9]+$}

proc is_hold {inst} {
  regexp $::hold_pattern [$inst getName]
}

proc single_load {net} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && ![llength [$net getBTerms]]} {
    return [[lindex $loads 0] getInst]
  }
  return NULL
}

# Chains of hold buffers, each from the buffer that its driver feeds alone to the last one.
proc hold_chains {} {
  set chains {}
  foreach inst [$::block getInsts] {
    if {![is_hold $inst]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]
        && [single_load [[$inst findITerm A] getNet]] eq $inst} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set next [single_load [[[lindex $chain end] findITerm X] getNet]]
      if {$next eq "NULL" || ![is_hold $next]} {
        break
      }
      lappend chain $next
    }
    lappend chains $chain
  }
  return $chains
}

# How many buffers of a chain can go: the least over both corners of the slack above the margin over the mean
# delay of one buffer of the chain on the worst path through it.
proc removable {chain} {
  set first "[[lindex $chain 0] getName]/A"
  set last "[[lindex $chain end] getName]/X"
  set count [llength $chain]
  foreach scene {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -through [get_pins $last] -scenes $scene] 0]
    if {$path eq "" || [get_property [get_property $path startpoint] is_port]
        || [get_property [get_property $path endpoint] is_port]} {
      return 0
    }
    set margin [expr {[string match */SCD [get_full_name [get_property $path endpoint]]] \
      ? $::trim_scan_margin : $::trim_margin}]
    set start ""
    set end ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {$name eq $first} {
        set start [get_property $point arrival]
      } elseif {$name eq $last} {
        set end [get_property $point arrival]
      }
    }
    if {$start eq "" || $end eq "" || $end <= $start} {
      return 0
    }
    set delay [expr {($end - $start) / [llength $chain]}]
    set spare [expr {int(floor(([get_property $path slack] - $margin) / $delay))}]
    set count [expr {min($count, $spare)}]
  }
  return [expr {max(0, $count)}]
}

start_edits
set trimmed 0
set removed {}
set neighbours {}
set chains [hold_chains]
foreach chain $chains {
  set count [removable $chain]
  if {!$count} {
    continue
  }
  set cut [lrange $chain 0 [expr {$count - 1}]]
  foreach net [list [[[lindex $cut 0] findITerm A] getNet] [[[lindex $cut end] findITerm X] getNet]] {
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $cut [$iterm getInst]] < 0} {
        lappend neighbours [list [$iterm getInst] $iterm]
      }
    }
  }
  foreach inst $cut {
    dict set removed $inst 1
  }
  remove_buffers {*}[lmap inst $cut { $inst getName }]
  incr trimmed $count
}
set ::placed [lmap inst $::placed { if {[dict exists $removed $inst]} continue else { set inst } }]
foreach neighbour $neighbours {
  lassign $neighbour inst iterm
  if {![dict exists $removed $inst]} {
    lappend ::rewired $iterm
  }
}
puts "ECO trim: $trimmed hold buffers taken out of [llength $chains] chains"
repair_timing -hold -hold_margin 0.03
finish_edits trim
report_macros "ECO trim"

# LATER ROUNDS: SIZES AGAIN ON THE NEW WIRES
# Routing the resized buffers again moves their arrivals by up to 20 ps, which can push a flop out of the inner
# bounds. Sizing runs again on each new extraction while that happens, five times at most.
for {set round 3} {$round <= 7 && [macros_outside]} {incr round} {
  start_edits
  size_clock_buffers
  report_macros "ECO sized again"
  repair_timing -hold -hold_margin 0.03
  if {![finish_edits $round]} {
    break
  }
  report_macros "ECO round $round"
}


# LIMITS AT SIGN-OFF'S LOAD
# Sign-off extracts with the technology LEF's via resistance and reads the slow corner with 12% more wire
# capacitance, and a few long nets that repair left just under a limit break it there. repair_design does not
# see them, because it works from estimates. The limits are therefore judged on an extraction with the LEF's
# vias, read back with that factor and 5% more on resistance and capacitance, and the driver of each net that
# then misses a slew or load limit takes the next size, two rounds at most. Repair's own buffers there were
# sg13g2_buf_1, whose 0.3 pF the nets round the record buffers exceed. A driver that is no buffer or inverter
# gets a buffer halfway along its route to the farther half of its loads instead.
set limit_margin 1.05

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc slow_limit_nets {} {
  set vias_spef $::rc_stem.spef
  set scaled $::results_dir/7_eco_work_slow.spef
  set in [open $vias_spef]
  set out [open $scaled w]
  set units 0
  while {[gets $in line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line [format "*C_UNIT %.4f PF" [expr {1.12 * $::limit_margin}]]
      incr units
    } elseif {$line eq "*R_UNIT 1 OHM"} {
      set line [format "*R_UNIT %.4f OHM" $::limit_margin]
      incr units
    }
    puts $out $line
    if {$units == 2} {
      fcopy $in $out
      break
    }
  }
  close $in
  close $out
  if {$units != 2} {
    error "the extraction has no capacitance unit of 1 PF or resistance unit of 1 OHM to scale"
  }
  read_spef $scaled
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scene slow }
  read_signoff_parasitics
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)/(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      set inst [$::block findInst [odb_name $inst_name]]
      if {$inst eq "NULL"} {
        error "no instance $inst_name behind a limit miss"
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {[$net getSigType] eq "SIGNAL"} {
        dict set nets $net 1
      }
    }
  }
  dict keys $nets
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A net led round a macro has its middle far off the straight line, often over the macro, and a buffer placed
# there legalizes to the wrong side. The buffer therefore goes to the point of the routed wire that lies
# farthest from both the driver and the centre of the farther loads.
proc route_middle {net driver_x driver_y load_x load_y} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
  }
  set best {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set x0 [expr {[$shape xMin] / double($::dbu)}]
    set y0 [expr {[$shape yMin] / double($::dbu)}]
    set x1 [expr {[$shape xMax] / double($::dbu)}]
    set y1 [expr {[$shape yMax] / double($::dbu)}]
    if {$x1 - $x0 >= $y1 - $y0} {
      set ends [list [list $x0 [expr {($y0 + $y1) / 2}]] [list $x1 [expr {($y0 + $y1) / 2}]]]
    } else {
      set ends [list [list [expr {($x0 + $x1) / 2}] $y0] [list [expr {($x0 + $x1) / 2}] $y1]]
    }
    foreach point $ends {
      lassign $point x y
      set score [expr {min(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score $x $y]
      }
    }
  }
  if {$best eq ""} {
    return [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
  }
  lrange $best 1 2
}

proc split_net {net index} {
  set driver [$net getFirstOutput]
  lassign [iterm_point $driver] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_point $iterm] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
  }
  set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set load_x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far]}]
  set load_y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 3 }]] / [llength $far]}]
  lassign [route_middle $net $driver_x $driver_y $load_x $load_y] x y
  set pins [lmap load $far { pin_of [lindex $load 1] }]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name eco_limit_$index -net_name eco_limit_${index}_net
  puts [format "ECO split %s: %d of %d loads behind eco_limit_%d at %.1f %.1f" [$net getName] [llength $far] \
    [llength $loads] $index $x $y]
}

set split_index 0
for {set limit_round 1} {$limit_round <= 2} {incr limit_round} {
  set nets [slow_limit_nets]
  puts "ECO [llength $nets] nets miss a limit at sign-off's load with [expr {round(($limit_margin - 1) * 100)}]% margin"
  if {![llength $nets]} {
    break
  }
  start_edits
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(sg13g2_(?:buf|inv)_)(1|2|4|8)$} $master -> stem size]} {
      set larger $stem[expr {$size * 2}]
      replace_cell [get_cells [$driver getName]] $larger
      puts "ECO sized [$driver getName] from $master to $larger for [$net getName]"
    } else {
      split_net $net [incr split_index]
    }
  }
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin 0.03
  finish_edits limits$limit_round
}
report_macros "ECO limits"

# RESCUE: A MACRO STILL OUTSIDE ITS WINDOW
# A group behind a gate can stand later than the macro's other flops by more than its leaves' sizes move it, and
# then only the macro's earliest flops can give way. Every size of the leaf of the earliest flop is tried against
# every size of the buffer that drives the macro, and the pair that leaves the least outside the window itself is
# kept (the middle of the offsets decides between equals).
proc window_miss {macro} {
  lassign [measure $macro] score low high
  list [expr {max(0.0, $::window_low - $low, $high - $::window_high)}] [expr {abs(($low + $high) / 2 - $::offset_goal)}]
}

proc window_outside {} {
  set outside {}
  dict for {macro hanger} $::macros {
    if {[lindex [window_miss $macro] 0] > 0} {
      lappend outside $macro
    }
  }
  return $outside
}

# A gated group that stands later than the rest of its macro's flops is clocked one level higher: its gate takes
# the clock from the net that feeds its own clock buffer, where that net has a load to spare, which brings the whole
# group one buffer earlier.
set retapped 0
set rescued [window_outside]
if {[llength $rescued]} {
  start_edits
  foreach macro $rescued {
    set hanger [dict get $macros $macro]
    set latest ""
    foreach pin [dict get $hanger flops] {
      set arrival [late_arrival $pin]
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $pin]
      }
    }
    set leaf [leaf_driver [lindex $latest 1]]
    if {$leaf eq "NULL" || ![is_clock_repeater $leaf]} {
      continue
    }
    set gate_pin [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$gate_pin eq "NULL" || [[$gate_pin getInst] findITerm GCLK] eq "NULL"} {
      continue
    }
    set gate [$gate_pin getInst]
    set clock_pin [$gate findITerm CLK]
    set feeder [[$clock_pin getNet] getFirstOutput]
    if {$feeder eq "NULL" || ![is_clock_repeater [$feeder getInst]]} {
      continue
    }
    set upper [[[$feeder getInst] findITerm A] getNet]
    set loads [llength [lmap iterm [$upper getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
    if {$loads >= 8} {
      continue
    }
    lappend ::rewired $feeder $clock_pin
    $clock_pin disconnect
    $clock_pin connect $upper
    lappend ::rewired $clock_pin
    incr retapped
    puts [format "ECO rescue %s: gate %s of %s now clocked from %s" [dict get $hanger name] [$gate getName] \
      [get_full_name [lindex $latest 1]] [$upper getName]]
  }
  if {$retapped} {
    finish_edits retap
    report_macros "ECO retap"
  } else {
    foreach inst $::placed {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
  }
}

set rescued [window_outside]
if {[llength $rescued]} {
  start_edits
  foreach macro $rescued {
    set hanger [dict get $macros $macro]
    set clock [lindex [measure $macro] 4]
    set earliest ""
    foreach pin [dict get $hanger flops] {
      set arrival [late_arrival $pin]
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $pin]
      }
    }
    set leaf [leaf_driver [lindex $earliest 1]]
    set buffer [[[[lindex [dict get $hanger pins] 0] getNet] getFirstOutput] getInst]
    if {$leaf eq "NULL" || ![is_clock_repeater $leaf]} {
      continue
    }
    foreach inst [list $leaf $buffer] {
      unset_dont_touch [get_cells [$inst getName]]
    }
    set best [list {*}[window_miss $macro] [[$leaf getMaster] getName] [[$buffer getMaster] getName]]
    foreach leaf_size [sizes_of $leaf] {
      replace_cell [get_cells [$leaf getName]] $leaf_size
      foreach buffer_size [sizes_of $buffer] {
        replace_cell [get_cells [$buffer getName]] $buffer_size
        lassign [window_miss $macro] miss middle
        if {[leaf_inside $leaf] && ($miss < [lindex $best 0] - 1e-4
                                    || (abs($miss - [lindex $best 0]) <= 1e-4 && $middle < [lindex $best 1]))} {
          set best [list $miss $middle $leaf_size $buffer_size]
        }
      }
    }
    replace_cell [get_cells [$leaf getName]] [lindex $best 2]
    replace_cell [get_cells [$buffer getName]] [lindex $best 3]
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "ECO rescue %s: leaf %s of %s to %s, macro buffer %s to %s, %.3f ns outside" [dict get $hanger name] \
      [$leaf getName] [get_full_name [lindex $earliest 1]] [lindex $best 2] [$buffer getName] [lindex $best 3] \
      [lindex $best 0]]
  }
  repair_timing -hold -hold_margin 0.03
  finish_edits rescue
  report_macros "ECO rescue"
}

# CLOCKS ON SIGN-OFF'S VIA RESISTANCE
# The rounds above measure the clock on the flow's extraction, whose vias have a tenth of the technology LEF's
# resistance. On the LEF's vias the far leaves of wide gated groups arrive up to 0.15 ns later, the skew over
# every sink read 0.633 ns, and flops of both record buffers stood 20 ps outside their window. From here on every
# extraction, the written SPEF included, takes the LEF's vias, as sign-off does. The macro clock buffers and the
# leaves at their flops are sized again on it, and the leaves above the latest sinks are sped up, five rounds at
# most, aiming at a skew over every sink of skew_goal, 40 ps inside the 0.6 ns limit. A leaf whose flops read an
# SRAM keeps its size where a faster one would push them out of the window.
set lef_vias 1
set skew_goal 0.56
report_limits "ECO on LEF vias"
report_macros "ECO on LEF vias"

# SIGN-OFF'S EXTRACTOR FOR THE LAST ROUNDS
# The stage's own extractor reads the clock trunks with about 18% more capacitance than sign-off's, which
# moved release 1.2's SRAM clock offsets by up to 35 ps against the clock report on sign-off's parasitics,
# and read hold at the slow corner 21 ps better (run record Release 1.3 correlation). The rounds below
# therefore time every scene on sign-off's extractor, run by scripts/signoff_rc.tcl on the DEF of the
# database as it stands, with each corner's capacitance factor.
proc signoff_clock_rc {tag} {
  set def $::results_dir/7_eco_rounds.def
  set stem $::results_dir/7_eco_rounds_rc
  set log $::reports_dir/7_eco_signoff_rc_$tag.log
  write_def $def
  set lefs [list $::platform_dir/lef/sg13g2_tech.lef $::platform_dir/lef/sg13g2_stdcell.lef]
  foreach cell $::macro_cells {
    lappend lefs $::sram_dir/lef/$cell.lef
  }
  set script [file join [file dirname $::eco_script] .. scripts signoff_rc.tcl]
  if {[catch {exec env RC_LEFS=$lefs RC_DEF=$def RC_RULES=$::platform_dir/rcx_patterns.rules RC_SPEF=$stem.spef \
      RC_FACTOR=1 openroad -exit -no_splash -threads $::env(THREADS) $script >& $log}]} {
    error "sign-off's extraction failed, see $log"
  }
  dict for {corner factor} $::rc_scale {
    scaled_spef $stem.spef ${stem}_$corner.spef $factor
  }
  set ::rc_stem $stem
  read_signoff_parasitics
  puts "ECO timed on sign-off's extraction, $tag"
}
signoff_clock_rc start
report_macros "ECO on sign-off's extraction"

set sink_pins {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  if {[dict exists $macros $inst]} {
    lappend sink_pins {*}[dict get $macros $inst clock_pins]
  } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend sink_pins [pin_of [$inst findITerm CLK]]
  }
}

# Arrivals of every sink, earliest first.
proc sink_arrivals {} {
  lsort -real -index 0 [lmap pin $::sink_pins { list [late_arrival $pin] $pin }]
}

proc report_skew {stage} {
  set arrivals [sink_arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  puts [format "%s skew %.3f ns over %d sinks, %s at %.3f ns to %s at %.3f ns" $stage [expr {$latest - $earliest}] \
    [llength $arrivals] [get_full_name $first] $earliest [get_full_name $last] $latest]
  return $arrivals
}

# Flop and macro clock pins below a clock repeater or gate.
proc sinks_below {inst} {
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [output_of $inst]}]
  set found {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[$load findITerm GCLK] ne "NULL" || [is_clock_repeater $load]} {
      lappend found {*}[sinks_below $load]
    } elseif {[[$load getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [pin_of $iterm]
    }
  }
  return $found
}

# Tries every size of a clock repeater and keeps the one with the earliest latest sink below it. A size is kept
# only where no sink below it comes before floor, the flops' clock edge stays within register_slew_max, and the
# macros' windows score no worse. A repeater is judged by every sink below its driver, a clock gate or another
# repeater, where those are at most sibling_sinks_max: its siblings share that driver, and in the first runs of
# release 1.5 the leaves under one buffer of the span unit's point FIFO gate, each sized for its own sinks,
# slowed their driver and every sink below it by up to 1.3 ns. Each change is logged, so that a round can undo
# its sizes.
set sibling_sinks_max 1000
set size_log {}
proc size_for_skew {buffer floor} {
  set cell [get_cells [$buffer getName]]
  set sinks [sinks_below $buffer]
  set feeder [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$feeder ne "NULL" && ([[$feeder getInst] findITerm GCLK] ne "NULL" || [is_clock_repeater [$feeder getInst]])} {
    set group [sinks_below [$feeder getInst]]
    if {[llength $group] <= $::sibling_sinks_max} {
      set sinks $group
    }
  }
  unset_dont_touch $cell
  set original [[$buffer getMaster] getName]
  set limit [expr {[total_score] + 1e-3}]
  set best ""
  foreach size [sizes_of $buffer] {
    replace_cell $cell $size
    set arrivals [lmap pin $sinks { late_arrival $pin }]
    set slew [tcl::mathfunc::max 0.0 {*}[lmap pin $sinks {
      if {[string match */CLK [get_full_name $pin]]} { get_property $pin slew_max } else continue
    }]]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set fits [expr {[tcl::mathfunc::min {*}$arrivals] >= $floor && $slew <= $::register_slew_max
      && [total_score] <= $limit}]
    if {($fits || $size eq $original) && ($best eq "" || $latest < [lindex $best 0] - 1e-4)} {
      set best [list $latest $size]
    }
  }
  replace_cell $cell [lindex $best 1]
  set_dont_touch $cell
  if {[lindex $best 1] ne $original} {
    lappend ::size_log [list $cell $original]
    puts [format "ECO skew %s from %s to %s, latest sink below at %.3f ns" [$buffer getName] $original \
      [lindex $best 1] [lindex $best 0]]
  }
}

proc speed_late_sinks {arrivals} {
  set floor [lindex $arrivals 0 0]
  set leaves {}
  foreach item $arrivals {
    lassign $item arrival pin
    if {$arrival > $floor + $::skew_goal && [string match */CLK [get_full_name $pin]]} {
      set driver [leaf_driver $pin]
      if {$driver ne "NULL" && [is_clock_repeater $driver]} {
        dict set leaves $driver 1
      }
    }
  }
  puts "ECO [dict size $leaves] leaves drive sinks later than [format %.3f [expr {$floor + $::skew_goal}]] ns"
  # A leaf that stays late hands the step to the repeaters above it, up to three levels: in the first runs at
  # 7.40 ns the south-west branch's leaves were at their largest size and their parents alone gained too little.
  foreach leaf [dict keys $leaves] {
    size_for_skew $leaf $floor
    set inst $leaf
    for {set level 1} {$level <= 3} {incr level} {
      set late [tcl::mathfunc::max {*}[lmap pin [sinks_below $leaf] { late_arrival $pin }]]
      set inst [clock_parent $inst]
      if {$late <= $floor + $::skew_goal || $inst eq "NULL"} {
        break
      }
      size_for_skew $inst $floor
    }
  }
}

# A gated group whose leaves are already at their largest size, such as the record stream's input registers
# behind their gate in the south-west, stays late whatever the leaves do (0.2 ns after the median in the first
# run at 7.40 ns). Its gate then takes the clock one level higher, from the net that feeds its own clock buffer,
# where that net has a load to spare, as the rescue above does for a macro's flops. Each gate moves once.
set retapped_gates {}
proc gate_above {pin} {
  set inst [leaf_driver $pin]
  for {set level 0} {$level < 4 && $inst ne "NULL"} {incr level} {
    if {[$inst findITerm GCLK] ne "NULL"} {
      return $inst
    }
    if {![is_clock_repeater $inst]} {
      return NULL
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  return NULL
}

# A net driven by a clock gate takes no re-tapped gate or leaf: the gate is sized for its own buffers, and in the
# first run of release 1.5 two leaves moved onto one gate's output net put every sink below it 1.3 ns late.
proc gate_driven {net} {
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] ne "NULL"}
}

# A re-tap is kept only where the latest sink and the skew over every sink come out no worse: in the third and
# fourth runs of release 1.5, five leaves moved onto one trunk net and three gates onto one leaf net slowed
# those nets' drivers, and the skew went from 0.679 to 1.260 ns in one round.
proc retap_kept {iterm upper} {
  set before [sink_arrivals]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $upper
  set after [sink_arrivals]
  if {[lindex $after end 0] > [lindex $before end 0] + 1e-4
      || [lindex $after end 0] - [lindex $after 0 0] > [lindex $before end 0] - [lindex $before 0 0] + 1e-4} {
    $iterm disconnect
    $iterm connect $old
    puts [format "ECO skew: %s not moved to %s, latest sink %.3f ns against %.3f ns" [get_full_name [pin_of $iterm]] \
      [$upper getName] [lindex $after end 0] [lindex $before end 0]]
    return 0
  }
  return 1
}

proc retap_late_gates {arrivals} {
  set floor [lindex $arrivals 0 0]
  set count 0
  foreach item [lreverse $arrivals] {
    lassign $item arrival pin
    if {$arrival <= $floor + $::skew_goal} {
      break
    }
    if {![string match */CLK [get_full_name $pin]]} {
      continue
    }
    set gate [gate_above $pin]
    if {$gate eq "NULL" || [dict exists $::retapped_gates $gate]} {
      continue
    }
    dict set ::retapped_gates $gate 1
    set clock_pin [$gate findITerm CLK]
    set feeder [[$clock_pin getNet] getFirstOutput]
    if {$feeder eq "NULL" || ![is_clock_repeater [$feeder getInst]]} {
      continue
    }
    set upper [[[$feeder getInst] findITerm A] getNet]
    set loads [llength [lmap iterm [$upper getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
    if {$loads >= 8 || [gate_driven $upper]} {
      continue
    }
    set cell [get_cells [$gate getName]]
    unset_dont_touch $cell
    lappend ::rewired $feeder $clock_pin
    if {![retap_kept $clock_pin $upper]} {
      continue
    }
    lappend ::rewired $clock_pin
    incr count
    puts [format "ECO skew: gate %s of %s at %.3f ns now clocked from %s" [$gate getName] [get_full_name $pin] \
      $arrival [$upper getName]]
  }
  return $count
}

# A late leaf that drives no flop of a macro, at its largest size and with parents that can't be sped without
# moving a macro's window, such as the leaf of u_window.arrived in the south-west, takes its clock one level
# higher in the same way. Leaves of a macro's flops keep their place, since their macro would not follow.
set retapped_leaves {}
proc retap_late_leaves {arrivals} {
  set floor [lindex $arrivals 0 0]
  set macro_flops {}
  dict for {macro hanger} $::macros {
    foreach pin [dict get $hanger flops] {
      dict set macro_flops [get_full_name $pin] 1
    }
  }
  set count 0
  foreach item [lreverse $arrivals] {
    lassign $item arrival pin
    if {$arrival <= $floor + $::skew_goal} {
      break
    }
    if {![string match */CLK [get_full_name $pin]]} {
      continue
    }
    set leaf [leaf_driver $pin]
    if {$leaf eq "NULL" || ![is_clock_repeater $leaf] || [dict exists $::retapped_leaves $leaf]} {
      continue
    }
    dict set ::retapped_leaves $leaf 1
    if {[llength [lmap sink [sinks_below $leaf] {
          if {[dict exists $macro_flops [get_full_name $sink]]} { set sink } else continue }]]} {
      continue
    }
    set input [$leaf findITerm A]
    set feeder [[$input getNet] getFirstOutput]
    if {$feeder eq "NULL" || ![is_clock_repeater [$feeder getInst]]} {
      continue
    }
    set upper [[[$feeder getInst] findITerm A] getNet]
    set loads [llength [lmap iterm [$upper getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
    if {$loads >= 8 || [gate_driven $upper]} {
      continue
    }
    set cell [get_cells [$leaf getName]]
    unset_dont_touch $cell
    lappend ::rewired $feeder $input
    if {![retap_kept $input $upper]} {
      set_dont_touch $cell
      continue
    }
    lappend ::rewired $input
    set_dont_touch $cell
    incr count
    puts [format "ECO skew: leaf %s of %s at %.3f ns now clocked from %s" [$leaf getName] [get_full_name $pin] \
      $arrival [$upper getName]]
  }
  return $count
}

# A leaf that hangs from a far branch stays late whatever the sizes do: in the first run of release 1.4 the leaf
# above record buffer 1's read and enable registers took its clock over 600 um from its driver and stood 0.3 ns
# after it, so those flops sat 0.506 ns after their macro and 0.601 ns after the earliest sink, and leaves of the
# coefficient store's write registers stood 0.12 ns after their neighbours. A leaf with a macro's flop outside
# the macro's inner offsets takes its clock from another net within retap_reach um: one under the same clock
# gate, or none, with the same polarity and a load to spare, whose loads see the clock at the time that shifts
# every flop of the leaf inside its bounds. The bounds of a macro's flop are the inner offsets 10 ps further in;
# another flop moves by retap_shift at most; every flop stays 10 ps inside the skew goal and no earlier than the
# earliest sink; and no leaf moves by more than twice retap_shift. The leaf's own delay is taken as it stands.
# Each leaf moves once.
set retap_reach 300
set retap_shift 0.15
set retapped_inputs {}
set moved_leaves {}

# The clock gate or root above a clock net, and whether an odd number of inverters lies between.
proc clock_domain {net} {
  set inverted 0
  set driver [$net getFirstOutput]
  for {set level 0} {$level < 40} {incr level} {
    if {$driver eq "NULL"} {
      return [list root $inverted]
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL" || ![is_clock_repeater $inst]} {
      return [list [$inst getName] $inverted]
    }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  error "no clock gate or root above [$net getName]"
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc input_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc retap_leaf_inputs {} {
  set arrivals [sink_arrivals]
  set floor [lindex $arrivals 0 0]
  set skew_top [expr {$floor + $::skew_goal - 0.01}]
  set flop_macro {}
  set clocks {}
  dict for {macro hanger} $::macros {
    dict set clocks $macro [lindex [measure $macro] 4]
    foreach pin [dict get $hanger flops] {
      dict set flop_macro [get_full_name $pin] $macro
    }
  }
  set bounds_of [list apply {{name arrival floor skew_top flop_macro clocks} {
    if {[dict exists $flop_macro $name]} {
      set clock [dict get $clocks [dict get $flop_macro $name]]
      return [list [expr {max($floor, $clock + $::offset_low + 0.01)}] \
        [expr {min($skew_top, $clock + $::offset_high - 0.01)}]]
    }
    list [expr {max($floor, $arrival - $::retap_shift)}] [expr {min($skew_top, $arrival + $::retap_shift)}]
  }}]

  # Leaves with a macro's flop outside the macro's inner offsets; the rounds' other steps serve the rest.
  set leaves {}
  foreach item $arrivals {
    lassign $item arrival pin
    set name [get_full_name $pin]
    if {![string match */CLK $name] || ![dict exists $flop_macro $name]} {
      continue
    }
    set clock [dict get $clocks [dict get $flop_macro $name]]
    set outer_low [expr {$clock + $::offset_low}]
    set high [expr {$clock + $::offset_high}]
    if {$arrival >= $outer_low && $arrival <= $high} {
      continue
    }
    set leaf [leaf_driver $pin]
    if {$leaf ne "NULL" && [is_clock_repeater $leaf] && ![dict exists $::retapped_inputs $leaf]} {
      set miss [expr {max($outer_low - $arrival, $arrival - $high)}]
      if {![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $miss} {
        dict set leaves $leaf $miss
      }
    }
  }

  # The leaf that misses most goes first. A move changes the load of the net that the leaf leaves, so the other
  # leaves on that net wait for the next round.
  set count 0
  set left {}
  foreach leaf [lmap pair [lsort -real -decreasing -index 1 [lmap {leaf miss} $leaves { list $leaf $miss }]] {
                  lindex $pair 0 }] {
    set input [$leaf findITerm A]
    set above [$input getNet]
    if {[dict exists $left $above]} {
      continue
    }
    set input_arrival [late_arrival [pin_of $input]]
    # The shift that brings every flop of the leaf inside its bounds.
    set shift_low -1e9
    set shift_high 1e9
    set macro_sinks 0
    set only_flops 1
    foreach iterm [input_loads [[output_of $leaf] getNet]] {
      if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm GCLK] ne "NULL"} {
        set only_flops 0
        break
      }
      set pin [pin_of $iterm]
      set name [get_full_name $pin]
      set arrival [late_arrival $pin]
      lassign [{*}$bounds_of $name $arrival $floor $skew_top $flop_macro $clocks] low high
      set shift_low [expr {max($shift_low, $low - $arrival)}]
      set shift_high [expr {min($shift_high, $high - $arrival)}]
      if {[dict exists $flop_macro $name]} {
        incr macro_sinks
      }
    }
    if {!$only_flops || $shift_low > $shift_high} {
      puts [format "ECO skew: leaf %s can't be shifted inside its flops' bounds" [$leaf getName]]
      continue
    }
    set aim [expr {$macro_sinks ? ($shift_low + $shift_high) / 2 : $shift_high}]
    set domain [clock_domain $above]
    lassign [inst_point $leaf] x y
    set best ""
    foreach net [$::block getNets] {
      if {$net eq $above || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [$driver getInst] eq $leaf} {
        continue
      }
      set inst [$driver getInst]
      if {![is_clock_repeater $inst] && [$inst findITerm GCLK] eq "NULL"} {
        continue
      }
      lassign [inst_point $inst] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      set loads [input_loads $net]
      if {$distance > $::retap_reach || [llength $loads] >= 8 || [clock_domain $net] ne $domain} {
        continue
      }
      # The clock at the net's loads, and room for the load at its macro flops.
      set latest ""
      set room 1
      foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set room 0
          break
        }
        set pin [pin_of $iterm]
        set arrival [late_arrival $pin]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
        set name [get_full_name $pin]
        if {[dict exists $flop_macro $name]
            && $arrival > [dict get $clocks [dict get $flop_macro $name]] + $::offset_high - 0.005} {
          set room 0
        }
      }
      if {!$room || $latest eq ""} {
        continue
      }
      set shift [expr {$latest - $input_arrival}]
      if {$shift < $shift_low || $shift > $shift_high || abs($shift) > 2 * $::retap_shift} {
        continue
      }
      set score [expr {abs($shift - $aim) + $distance * 1e-4}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $shift $distance]
      }
    }
    if {$best eq ""} {
      puts [format "ECO skew: no net within reach shifts leaf %s by %.3f to %.3f ns" [$leaf getName] \
        $shift_low $shift_high]
      continue
    }
    lassign $best score net shift distance
    set cell [get_cells [$leaf getName]]
    unset_dont_touch $cell
    lappend ::rewired [$above getFirstOutput] $input
    $input disconnect
    $input connect $net
    lappend ::rewired $input
    set_dont_touch $cell
    dict set left $above 1
    dict set ::retapped_inputs $leaf 1
    lappend ::moved_leaves $leaf
    incr count
    puts [format "ECO skew: leaf %s now clocked from %s, %.0f um away, by %.3f ns" [$leaf getName] [$net getName] \
      $distance $shift]
  }
  return $count
}

# The macros are aimed nearer the window's early side here, 20 ps inside it, so that the earliest sinks, which are
# macro clock pins, come later and the skew over every sink shrinks.
set offset_low [expr {$window_low + 0.02}]
set offset_high [expr {$window_high - 0.02}]
set offset_goal 0.35

for {set round 1} {$round <= 5} {incr round} {
  set arrivals [report_skew "ECO on LEF vias, round $round,"]
  set skew [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
  if {![llength [window_outside]] && ![macros_outside] && $skew <= $skew_goal} {
    break
  }
  set register_early [lindex $arrivals 0 0]
  set register_late [expr {$register_early + $skew_goal}]
  start_edits
  size_clock_buffers
  set size_log {}
  speed_late_sinks [sink_arrivals]
  # Sizes that leave the skew worse than at the round's start are undone, last first.
  set sized [sink_arrivals]
  if {[lindex $sized end 0] - [lindex $sized 0 0] > $skew + 0.005} {
    foreach change [lreverse $size_log] {
      lassign $change cell original
      unset_dont_touch $cell
      replace_cell $cell $original
      set_dont_touch $cell
    }
    puts [format "ECO round %d: %d skew sizes undone, skew %.3f ns after them against %.3f ns before" $round \
      [llength $size_log] [expr {[lindex $sized end 0] - [lindex $sized 0 0]}] $skew]
  }
  retap_late_gates [sink_arrivals]
  retap_late_leaves [sink_arrivals]
  report_skew "ECO sized on LEF vias"
  repair_timing -hold -hold_margin 0.03
  if {![finish_edits vias$round]} {
    break
  }
  signoff_clock_rc round$round
  report_macros "ECO vias round $round"
}
report_skew "ECO on LEF vias, last"

# LEAVES ON A FAR BRANCH
# The re-tap of leaves with a macro's flop outside its inner offsets runs once, on the rounds' result. Inside
# the rounds, in the second run of release 1.4, it met the macros before their clocks had settled, and the
# rounds ended at 0.757 ns of skew.
start_edits
if {[retap_leaf_inputs]} {
  repair_timing -hold -hold_margin 0.03
  finish_edits leaves
  signoff_clock_rc leaves
  report_macros "ECO leaves"
  report_skew "ECO leaves"
  # A moved leaf's own delay falls once its long input wire is gone (record buffer 1's leaf came 60 ps earlier
  # than foreseen in the fourth run), so each moved leaf tries its sizes again on the routed wires.
  start_edits
  foreach leaf $moved_leaves {
    size_buffer $leaf leaf_inside
  }
  if {[finish_edits leaf_sizes]} {
    signoff_clock_rc leaf_sizes
    report_macros "ECO leaf sizes"
    report_skew "ECO leaf sizes"
  }
} else {
  foreach inst $::placed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# FINAL CHECKS
detailed_route -check_only -output_drc $reports_dir/7_eco_drc.rpt
set channel [open $reports_dir/7_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports_dir/7_eco_antennas.rpt]
set wiring [check_wiring]
puts "ECO router violations $violations, antenna violations $antennas, wiring faults $wiring"

# Written before extraction, which drops the router's patches.
write_stage 7_eco

# PARASITICS
signoff_parasitics $results_dir/7_eco

# TIMING
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/7_eco_timing_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/7_eco_hold_$scene.rpt
}
report_failing_paths -format tsv -slack_max 0.2 -file $reports_dir/7_eco_paths.tsv
foreach scene {slow fast} {
  report_check_types -max_slew -max_capacitance -scene $scene
}
report_limits "ECO after"
puts "ECO after [llength [slow_limit_nets]] nets miss a limit at sign-off's load with [expr {round(($limit_margin - 1) * 100)}]% margin"
report_macros "ECO after"
report_skew "ECO after"
report_tns
report_tns -min
report_design_area
