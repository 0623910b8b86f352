# LIBRARIES
# Views come from the flow platform's copy of the kit, which sign-off reads too.
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set macro_cells {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $macro_cells {
  read_liberty $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}

set_thread_count $::env(THREADS)

# VIA RESISTANCE
# The platform's wire values set every via of Metal1 to Metal5 at 2 ohms, a tenth of the technology LEF's
# 20 ohms. Sign-off extracts with the LEF's values, and so read long detoured nets at about twice the
# resistance of the flow's extraction (2.07 against 1.07 ns of slew on a 3.6 mm net). Checks that must
# foresee sign-off's reading set the LEF's values before they extract.
proc lef_cut_resistances {path} {
  set channel [open $path]
  set layer ""
  set cut 0
  set values {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
      set layer ""
    }
  }
  close $channel
  if {![dict size $values]} {
    error "no cut layer resistance in $path"
  }
  return $values
}

proc use_lef_via_resistance {} {
  dict for {layer ohms} [lef_cut_resistances $::platform_dir/lef/sg13g2_tech.lef] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# SIGN-OFF'S RC CORNERS
# Sign-off extracts the routed layout once with the kit's rules and the technology LEF's via resistance, and
# times the slow corner on that capacitance times 1.12 and the fast corner on it times 0.88, the typical one
# as extracted. The routed stages time both corners so, and write the three files beside their database.
set rc_scale {slow 1.12 fast 0.88}

proc scaled_spef {from to factor} {
  set in [open $from]
  set out [open $to w]
  set done 0
  while {[gets $in line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line [format "*C_UNIT %.4f PF" $factor]
      set done 1
    }
    puts $out $line
    if {$done} {
      fcopy $in $out
      break
    }
  }
  close $in
  close $out
  if {!$done} {
    error "$from has no capacitance unit of 1 PF to scale"
  }
}

# Estimates before routing take the platform's wire values with each corner's capacitance factor and the LEF's
# vias. A session with the two scenes sets each scene's values; a session of the slow views alone takes the slow
# corner's factor for its one corner.
proc platform_wire_values {} {
  set channel [open $::platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set layers {}
  set wires {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      dict set layers $layer [list $r $c]
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
      dict set wires $kind [list $r $c]
    }
  }
  if {[dict size $layers] < 5 || [dict size $wires] != 2} {
    error "the platform's wire values could not be read from $::platform_dir/setRC.tcl"
  }
  list $layers $wires
}

proc signoff_rc_estimates {{scenes {}}} {
  lassign [platform_wire_values] layers wires
  set vias [lef_cut_resistances $::platform_dir/lef/sg13g2_tech.lef]
  set targets [expr {[llength $scenes] ? $scenes : {""}}]
  foreach scene $targets {
    set factor [dict get $::rc_scale [expr {$scene eq "" ? "slow" : [dict get $::rc_scenes $scene]}]]
    set corner [expr {$scene eq "" ? {} : [list -corner $scene]}]
    dict for {layer rc} $layers {
      lassign $rc r c
      set_layer_rc {*}$corner -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
    }
    dict for {kind rc} $wires {
      lassign $rc r c
      set_wire_rc {*}$corner -$kind -resistance $r -capacitance [expr {$c * $factor}]
    }
    dict for {layer ohms} $vias {
      if {$layer ne "Cont"} {
        set_layer_rc {*}$corner -via $layer -resistance [expr {$ohms / 1000.0}]
      }
    }
  }
}

# Extracts the routed layout as sign-off does into STEM.spef, writes STEM_slow.spef and STEM_fast.spef with
# the corners' factors, and reads each into its scene.
proc signoff_parasitics {stem} {
  use_lef_via_resistance
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $stem.spef
  dict for {scene factor} $::rc_scale {
    scaled_spef $stem.spef ${stem}_$scene.spef $factor
  }
  set ::rc_stem $stem
  read_signoff_parasitics
}

# Reads a routed stage's parasitics: where signoff_parasitics left the corners' files beside the nominal SPEF,
# each scene its corner's file; otherwise the one file for every scene, as stages before release 1.3 wrote it.
proc read_stage_parasitics {spef} {
  set stem [file rootname $spef]
  if {[file exists ${stem}_slow.spef] && [file exists ${stem}_fast.spef]} {
    dict for {scene corner} $::rc_scenes {
      read_spef -corner $scene ${stem}_$corner.spef
    }
    puts "PARASITICS each corner's file beside $spef"
  } else {
    read_spef $spef
    puts "PARASITICS $spef for every corner, no corner files beside it"
  }
}

# Reads the last files of signoff_parasitics again, each scene its corner's file.
proc read_signoff_parasitics {} {
  dict for {scene corner} $::rc_scenes {
    read_spef -corner $scene ${::rc_stem}_$corner.spef
  }
}

file mkdir $results_dir $reports_dir

# STAGE HELPERS
proc read_stage {name} {
  read_db $::results_dir/$name.odb
}

proc write_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
  write_verilog $::results_dir/$name.v
}

proc apply_dont_use {} {
  set channel [open $::env(DONT_USE) r]
  set cells {}
  foreach line [split [read $channel] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      lappend cells {*}$line
    }
  }
  close $channel
  if {$cells eq ""} {
    error "the don't-use list $::env(DONT_USE) is empty"
  }
  set_dont_use $cells
}

# MACRO QUERIES
proc find_macro {cell pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $cell matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Box {x0 y0 x1 y1} in microns.
proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}
