source [file join [file dirname [info script]] views_corner.tcl]
set role $::env(VIEWS_SDC_ROLE)
set sdc $::env(VIEWS_SDC)

# CONSTRAINTS
# The mode's own constraints find the mean clock arrival with the sign-off helper, on a built tree. The chip's
# carry it as numbers for this corner and are read as they are, without the helper.
switch -- $role {
  mode { set ::clock_tree_built 1 }
  chip {}
  default { error "unknown constraints role $role, expected mode or chip" }
}
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set helper [expr {[llength [info commands ::at_mean_arrival]] || [namespace exists ::clock_arrival]}]
set written $::env(VIEWS_SLACKS).sdc
write_sdc -digits 6 $written
set channel [open $written r]
set references [regexp -all -- {-reference_pin} [read $channel]]
close $channel
file delete $written

# PORT SLACKS
# The worst setup and hold slack through each port (ns), as the timer reports them.
set output [open $::env(VIEWS_SLACKS).partial w]
puts $output [list constraints $sdc [lindex [exec sha256sum $sdc] 0]]
puts $output [list database $::env(VIEWS_DATABASE)]
puts $output [list role $role corner $corner helper $helper reference_pins $references]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  puts $output [list port $port [get_property $object slack_max] [get_property $object slack_min]]
}
close $output
file rename -force $::env(VIEWS_SLACKS).partial $::env(VIEWS_SLACKS)
puts "views_slacks: [llength [get_ports *]] ports of $sdc at $corner"
