# CORNER
set corner $::env(VIEWS_CORNER)
set corners {
  slow {cells slow_1p08V_125C macros slow_1p08V_125C}
  typ {cells typ_1p20V_25C macros typ_1p20V_25C}
  fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corners]"
}
set cell_pvt [dict get $corners $corner cells]
set macro_pvt [dict get $corners $corner macros]

set_thread_count $::env(THREADS)

# DESIGN
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set design [$block getName]

# LIBRARIES
# Only this corner's views are loaded. With several corners in one session the fast corner gets the slow
# corner's clock latency, and so its clock-to-output.
read_liberty $::env(VIEWS_CELL_LIBS)/sg13g2_stdcell_$cell_pvt.lib
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [lsort [dict keys $macros]] {
  read_liberty $::env(VIEWS_MACRO_LIBS)/${macro}_$macro_pvt.lib
}

# PARASITICS
read_spef $::env(VIEWS_SPEF)
