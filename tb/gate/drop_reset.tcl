# Usage: tclsh tb/gate/drop_reset.tcl NETLIST PORT RESET_NET OUT

source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist_path port reset_net out_path
if {$out_path eq ""} {
  puts stderr "usage: tclsh drop_reset.tcl NETLIST PORT RESET_NET OUT"
  exit 2
}

read_netlist $netlist_path

# REGISTER
# The port is followed back through output buffers to the flop that drives it.
set net $port
while {1} {
  if {![info exists net_driver($net)]} {
    puts stderr "drop_reset: nothing drives $net"
    exit 1
  }
  lassign $net_driver($net) register pin
  set type $cell_type($register)
  if {[string match "sg13g2_buf_*" $type]} {
    set net [dict get $cell_pins($register) A]
  } elseif {$pin eq "Q" && [dict exists $cell_pins($register) D]} {
    break
  } else {
    puts stderr "drop_reset: $port is driven by $type $register, not through buffers by a flop"
    exit 1
  }
}
if {![info exists net_loads($reset_net)]} {
  puts stderr "drop_reset: no net $reset_net"
  exit 1
}
set data_net [dict get $cell_pins($register) D]
set output_net [dict get $cell_pins($register) Q]

# EDIT
# A multiplexer in front of D holds the register while the synchronized reset is low, so the register keeps
# its unknown start value through the reset and works as before after it.
set file [open $netlist_path r]
set text [read $file]
close $file

set start [string first " $register " $text]
if {$start < 0} {
  set start [string first " $register(" $text]
}
set start [string last "\n" $text $start]
set stop [string first ";" $text $start]
set statement [string range $text $start $stop]
set count [regsub {\.D\(\s*[^()\s]+\s*\)} $statement {.D(reset_dropped_d)} edited]
if {$count != 1 || [string first "$data_net" $statement] < 0} {
  puts stderr "drop_reset: no D connection found on $register"
  exit 1
}

set insert "\n wire reset_dropped_d;\n sg13g2_mux2_2 reset_dropped_hold (.A0($output_net ), .A1($data_net ), .S($reset_net ),\n    .X(reset_dropped_d));"
set text [string replace $text $start $stop "$insert$edited"]

set file [open $out_path w]
puts -nonewline $file $text
close $file
puts "drop_reset: $register ($type) behind $port now holds its value while $reset_net is low"
