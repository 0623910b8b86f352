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
