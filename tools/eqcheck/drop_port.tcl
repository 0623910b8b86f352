# Usage: tclsh tools/eqcheck/drop_port.tcl PORT IN.v OUT.v
# Turns an output port of the top into a plain wire, for a netlist whose reference lost that port
# (gatesyn ref --remove-port).

if {[llength $argv] != 3} { puts stderr "usage: drop_port.tcl PORT IN.v OUT.v"; exit 2 }
lassign $argv port source target
if {[catch {open $source r} channel]} { puts stderr "drop_port: $channel"; exit 1 }
set text [read $channel]
close $channel

set header {(\mmodule\s+[\w$]+\s*\([^;]*)}
if {![regsub "$header\\s*,\\s*$port\\M" $text {\1} text] && ![regsub "$header\\m$port\\s*,\\s*" $text {\1} text]} {
    puts stderr "drop_port: $port is not in the port list of $source"
    exit 1
}
if {![regsub "\\moutput(\\s\[^;\]*\\m$port\\s*;)" $text {wire\1} text]} {
    puts stderr "drop_port: $port is not declared an output in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
