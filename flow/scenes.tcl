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
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs
