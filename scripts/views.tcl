source [file join [file dirname [info script]] views_corner.tcl]
set mode $::env(VIEWS_MODE)

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, which the constraints find only on a built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
write_timing_model -library_name ${design}_${mode}_$cell_pvt -cell_name $design $::env(VIEWS_LIBERTY)
