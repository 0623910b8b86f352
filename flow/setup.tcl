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
