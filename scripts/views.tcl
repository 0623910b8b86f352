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
# Only this corner's views are loaded. With several corners in one session the fast model gets the slow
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

# PARASITICS AND CONSTRAINTS
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the registers' mean clock arrival, which the constraints find only on a built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
write_timing_model -library_name ${design}_$cell_pvt -cell_name $design $::env(VIEWS_LIBERTY)
