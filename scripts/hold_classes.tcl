proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set database [setting HOLD_DATABASE $::env(RESULTS_DIR)/8_patch.odb]
set spef [setting HOLD_SPEF ""]
set mode [setting HOLD_MODE func]
set sdc [setting HOLD_SDC constraints/$mode.sdc]
set hold_pattern {^hold[0-9]+$}

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL classes: $text"
}

# DESIGN
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$spef ne ""} {
  read_stage_parasitics $spef
} else {
  estimate_parasitics -placement
}

# ENDPOINT CLASSES
# An SRAM input is counted by macro, a flop's scan data pin as a scan shift path, any other flop or clock gate
# input as register to register, and an output port as a port. A path that starts at an input port counts as a
# port whatever its end.
proc plain {name} {
  string map {\\ {}} $name
}

proc iterm_class {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return "sram [plain [$inst getName]]"
  }
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return "scan shift"
  }
  return "register"
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Classes of the endpoints that a cell's output reaches through combinational cells.
proc forward_classes {inst} {
  set classes {}
  set seen {}
  set front [list [[output_of $inst] getNet]]
  for {set depth 0} {$depth < 60 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {[llength [$net getBTerms]]} {
        dict set classes "port" 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_sequential $load]} {
          dict set classes [iterm_class $iterm] 1
        } elseif {[output_of $load] ne "NULL"} {
          lappend next [[output_of $load] getNet]
        }
      }
    }
    set front $next
  }
  dict keys $classes
}

# True where the chain of buffers in front of a hold buffer starts at an input port.
proc from_input_port {inst} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

# BUFFERS BY CLASS
set buffers {}
set count 0
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  incr count
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[from_input_port $inst]} {
    set class "port"
  } else {
    set classes [forward_classes $inst]
    if {![llength $classes]} {
      fail "hold buffer [$inst getName] reaches no endpoint"
      continue
    }
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "shared"}]
  }
  dict update buffers $class entry {
    dict incr entry count
    dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + $area}]
  }
}
if {!$count} {
  fail "no hold buffer in [file tail $database]"
}

# HOLD BY CLASS
# The worst path to each endpoint at each corner, in this mode. Hold buffers of classes that no path of the mode
# reaches still get their row.
set ends {}
set worst {}
set classes {}
foreach class [dict keys $buffers] {
  dict set classes $class 1
}
foreach scene {slow fast} {
  set path_ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1000]
  if {![llength $path_ends]} {
    fail "no hold path at $scene in mode $mode"
  }
  foreach end $path_ends {
    set pin [get_property $end endpoint]
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
      set class "port"
    } elseif {[get_property $pin is_port]} {
      set class "port"
    } else {
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL"} {
        fail "endpoint [get_full_name $pin] has no instance"
        continue
      }
      set class [iterm_class [$inst findITerm [get_property [get_property $pin liberty_port] name]]]
    }
    set slack [get_property $end slack]
    dict incr ends $class,$scene
    if {![dict exists $worst $class,$scene] || $slack < [dict get $worst $class,$scene]} {
      dict set worst $class,$scene $slack
    }
    dict set classes $class 1
  }
}

# TABLE
puts [format "CLASSES mode %s, %s, %d hold buffers" $mode [file tail $database] $count]
puts [format "%-44s %8s %10s %8s %9s %9s" class buffers area_um2 ends slow_ns fast_ns]
foreach class [lsort [dict keys $classes]] {
  set number [expr {[dict exists $buffers $class] ? [dict get $buffers $class count] : 0}]
  set area [expr {[dict exists $buffers $class] ? [dict get $buffers $class area] : 0.0}]
  set slow_ends [expr {[dict exists $ends $class,slow] ? [dict get $ends $class,slow] : 0}]
  set columns {}
  foreach scene {slow fast} {
    if {[dict exists $worst $class,$scene]} {
      lappend columns [format %.3f [dict get $worst $class,$scene]]
    } else {
      lappend columns "-"
    }
  }
  puts [format "%-44s %8d %10.0f %8d %9s %9s" $class $number $area $slow_ends {*}$columns]
}

if {$failures} {
  puts "hold_classes: $failures failures"
  exit 1
}
puts "hold_classes: done"
