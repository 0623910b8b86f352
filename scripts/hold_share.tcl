proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set database [setting HOLD_DATABASE $::env(RESULTS_DIR)/4_cts.odb]
set spef [setting HOLD_SPEF ""]
set share_max [setting HOLD_SHARE_MAX 0.02]

# Hold repair names each buffer it adds hold<N>, and later sizing keeps the name.
set hold_pattern {^hold[0-9]+$}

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

# DESIGN
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Cell area leaves out the macros and the filler cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_pattern [$inst getName]]} {
    if {![regexp {^sg13g2_buf_} [$master getName]]} {
      fail hold "[$inst getName] is a [$master getName], not a buffer"
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {!$hold_count} {
  fail hold "no hold buffer in [file tail $database]: hold repair has not run, or names its buffers otherwise"
}
set share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
figure hold_buffers $hold_count
figure hold_buffer_area_um2 [format %.0f $hold_area]
figure cell_area_um2 [format %.0f $cell_area]
figure hold_share_pct [format %.2f [expr {100 * $share}]]
puts "HOLD buffers by cell: $hold_masters"
set text [format "%d buffers, %.0f um2 of %.0f um2 of cells, %.2f%%" $hold_count $hold_area $cell_area [expr {100 * $share}]]
if {$share <= $share_max} {
  pass share "$text, limit [format %.1f [expr {100 * $share_max}]]%"
} else {
  fail share "$text, over [format %.1f [expr {100 * $share_max}]]%"
}

# HOLD AT EACH CORNER
# The share counts only on a design that meets hold, at the slow and the fast corner alike. scan_en is left free
# as in the flow, so that shift paths into the scan inputs are timed too.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
if {$spef ne ""} {
  read_stage_parasitics $spef
} else {
  estimate_parasitics -placement
}
foreach scene {slow fast} {
  set slack [worst_slack -min -scene $scene]
  figure hold_wns_${scene}_ns [format %.3f $slack]
  if {$slack >= 0} {
    pass hold_$scene [format "worst hold slack %.3f ns" $slack]
  } else {
    fail hold_$scene [format "worst hold slack %.3f ns" $slack]
  }
}

if {$failures} {
  puts "hold_share: $failures failures"
  exit 1
}
puts "hold_share: all items pass"
