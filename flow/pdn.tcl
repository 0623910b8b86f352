source [file join [file dirname [info script]] setup.tcl]

read_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins, and TopMetal2 stays free for the chip. The rails rise to
# TopMetal1 in via stacks, so the cell rows get no Metal5 straps, which would block the stacks of the
# other net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The supply pins of the SRAMs run upright on Metal4. A 30 um pitch puts a strap of each net across
# every pin, also across the 39 um high VDD! pins of the single-port macros.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 2.2 -pitch 30.0 -offset 4.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -failed_via_report $reports_dir/2_pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_pdn
