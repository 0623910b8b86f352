# SCENES
# setup.tcl reads the slow views into the session's one corner, so the fast views are read beside them and each
# corner becomes a scene that names its own files.
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $macro_cells {
  lappend slow_libs $sram_dir/lib/${cell}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${cell}_fast_1p32V_m55C.lib
}
foreach lib $fast_libs {
  read_liberty $lib
}
set_mode func
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs
# The extracted corner that each scene reads (SIGN-OFF'S RC CORNERS in setup.tcl).
set rc_scenes {slow slow fast fast}

# SCAN SHIFT
# Sign-off's worst hold is in scan shift at the fast corner, where the input delays count from the mean arrival
# of all port registers, not of those of one clock. Once the functional constraints are read, the routed stages
# add the shift mode at the fast corner as a scene of its own, so that hold is repaired and reported in both
# modes. Commands then go back to the functional mode and its slow scene.
proc add_shift_scene {} {
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode shift
  set_propagated_clock [all_clocks]
  define_scene shift_fast -mode shift -liberty $::fast_libs
  dict set ::rc_scenes shift_fast fast
  set_mode func
}
