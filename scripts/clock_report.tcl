proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set database [setting CLOCK_DATABASE $::env(RESULTS_DIR)/4_cts.odb]
set spef [setting CLOCK_SPEF ""]
# With CLOCK_VIAS=lef the routed design is extracted here with the technology LEF's via resistance, as sign-off
# extracts it, in place of the flow's extraction. With CLOCK_RC=signoff it is extracted as sign-off extracts it,
# vias and the slow corner's capacitance factor included; the report times the slow scene.
set insertion_max [setting CLOCK_INSERTION_MAX 3.0]
set skew_max [setting CLOCK_SKEW_MAX 0.6]
set offset_min [setting CLOCK_OFFSET_MIN 0.30]
set offset_max [setting CLOCK_OFFSET_MAX 0.45]
set scene slow
set macro_count 11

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

# DESIGN
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[setting CLOCK_RC nominal] eq "signoff"} {
  signoff_parasitics [file rootname $database]_clock_rc
} elseif {[setting CLOCK_VIAS platform] eq "lef"} {
  use_lef_via_resistance
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} elseif {$spef ne ""} {
  read_stage_parasitics $spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Late arrival at slow of the rising clock edge at a clock pin, or "" where no clock rises there.
proc late_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  with_output_to_variable text { report_arrival -scene $::scene -digits 4 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc output_of {inst} {
  $inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
}

# SINKS
# Every flop and SRAM clock pin that the clock reaches is a sink. Clock gates belong to the tree and are left out.
set sinks {}
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  if {[$master isBlock]} {
    set pins [lmap iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} { set iterm } else continue
    }]
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    set pins [list [$inst findITerm CLK]]
  } else {
    continue
  }
  foreach iterm $pins {
    set arrival [late_arrival $iterm]
    if {$arrival eq ""} {
      lappend unclocked "[plain_name $inst]/[[$iterm getMTerm] getName]"
    } else {
      dict set sinks $iterm $arrival
    }
  }
}
# CLOCK_ARRIVALS names a file for every sink's late arrival at slow, for a closer look.
if {[setting CLOCK_ARRIVALS ""] ne ""} {
  set channel [open [setting CLOCK_ARRIVALS ""] w]
  dict for {iterm arrival} $sinks {
    puts $channel "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] $arrival"
  }
  close $channel
}
if {[llength $unclocked]} {
  fail sinks "[llength $unclocked] clock pins get no rising clock edge, first [lindex $unclocked 0]"
}
if {![dict size $sinks]} {
  fail sinks "no clock pin gets a rising clock edge"
  puts "clock_report: $failures failures"
  exit 1
}

# INSERTION AND SKEW
set ranked [lsort -real -stride 2 -index 1 $sinks]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest
set skew [expr {$latest - $earliest}]
figure clock_sinks [dict size $sinks]
figure clock_insertion_ns [format %.3f $latest]
figure clock_earliest_ns [format %.3f $earliest]
figure clock_skew_ns [format %.3f $skew]
set latest_name "[plain_name [$latest_pin getInst]]/[[$latest_pin getMTerm] getName]"
set earliest_name "[plain_name [$earliest_pin getInst]]/[[$earliest_pin getMTerm] getName]"
if {$latest <= $insertion_max} {
  pass insertion [format "%.3f ns at %s, limit %.2f ns" $latest $latest_name $insertion_max]
} else {
  fail insertion [format "%.3f ns at %s, over %.2f ns" $latest $latest_name $insertion_max]
}
if {$skew <= $skew_max} {
  pass skew [format "%.3f ns over %d sinks, %s to %s, limit %.2f ns" $skew [dict size $sinks] \
    $earliest_name $latest_name $skew_max]
} else {
  fail skew [format "%.3f ns over %d sinks, %s to %s, over %.2f ns" $skew [dict size $sinks] \
    $earliest_name $latest_name $skew_max]
}

# CLOCK FANOUT
# The Liberty's fanout limit of 8 holds on every net of the tree, from the clock port through buffers, inverters
# and clock gates.
set fanout_max [setting CLOCK_FANOUT_MAX 8]
set clock_nets 0
set crowded {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    incr clock_nets
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      incr loads
      set inst [$pin getInst]
      if {[is_repeater $inst]} {
        lappend next [[output_of $inst] getNet]
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        lappend next [[$inst findITerm GCLK] getNet]
      }
    }
    if {$loads > $fanout_max} {
      lappend crowded "[plain_name $net] ($loads)"
    }
  }
  set front [lsearch -all -inline -not $next NULL]
}
figure clock_nets $clock_nets
if {[llength $crowded]} {
  fail fanout "[llength $crowded] of $clock_nets clock nets drive more than $fanout_max pins, first [lindex $crowded 0]"
} else {
  pass fanout "$clock_nets clock nets, none drives more than $fanout_max pins"
}

# MACRO OFFSETS
# A macro's flops launch into its inputs or capture its outputs through buffers and inverters alone. Each must be
# clocked 0.30 to 0.45 ns after the macro.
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
            dict set flops [$inst findITerm CLK] 1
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

set macros 0
set offsets_all {}
set margins_all {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [plain_name $inst]
  set clock_arrivals [lmap iterm [$inst getITerms] {
    if {[dict exists $sinks $iterm]} { dict get $sinks $iterm } else continue
  }]
  if {![llength $clock_arrivals]} {
    fail offset "$name has no clocked pin"
    continue
  }
  set macro_arrival [tcl::mathfunc::max {*}$clock_arrivals]
  set flops [macro_flops $inst]
  if {![llength $flops]} {
    fail offset "no flop found at the pins of $name"
    continue
  }
  set offsets {}
  set outside 0
  foreach flop $flops {
    if {![dict exists $sinks $flop]} {
      fail offset "flop [plain_name [$flop getInst]] of $name is not clocked"
      continue
    }
    set offset [expr {[dict get $sinks $flop] - $macro_arrival}]
    lappend offsets $offset
    if {$offset < $offset_min || $offset > $offset_max} {
      incr outside
      puts [format "OUTSIDE %s %s %.3f" $name [plain_name [$flop getInst]] $offset]
    }
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  lappend offsets_all {*}$offsets
  set margins [list [expr {$low - $offset_min}] [expr {$offset_max - $high}]]
  lappend margins_all {*}$margins
  set text [format "%s at %.3f ns, %d flops, offset %.3f to %.3f ns, mean %.3f ns, margins %.3f and %.3f ns, %d outside" \
    $name $macro_arrival [llength $offsets] $low $high $mean {*}$margins $outside]
  puts "OFFSET $text"
  if {$outside} {
    fail offset "$text $offset_min to $offset_max ns"
  } else {
    pass offset $text
  }
}
if {$macros != $macro_count} {
  fail offset "found $macros macros, expected $macro_count"
}
if {[llength $offsets_all]} {
  figure macro_offset_min_ns [format %.3f [tcl::mathfunc::min {*}$offsets_all]]
  figure macro_offset_max_ns [format %.3f [tcl::mathfunc::max {*}$offsets_all]]
  figure macro_offset_margin_ns [format %.3f [tcl::mathfunc::min {*}$margins_all]]
}

# HAND-OFF GOALS
# Tighter than the limits, for a hand-off with margin: reported, and not counted as failures.
set skew_goal [setting CLOCK_SKEW_GOAL ""]
set margin_goal [setting CLOCK_MARGIN_GOAL ""]
if {$skew_goal ne ""} {
  puts [format "GOAL skew %s: %.3f ns, goal at most %.3f ns" [expr {$skew <= $skew_goal ? "met" : "missed"}] \
    $skew $skew_goal]
}
if {$margin_goal ne "" && [llength $margins_all]} {
  set narrowest [tcl::mathfunc::min {*}$margins_all]
  puts [format "GOAL window margin %s: %.3f ns, goal at least %.3f ns" \
    [expr {$narrowest >= $margin_goal ? "met" : "missed"}] $narrowest $margin_goal]
}

if {$failures} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: all items pass"
