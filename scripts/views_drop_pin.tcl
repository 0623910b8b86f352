if {[llength $argv] != 3} {
  puts stderr "usage: tclsh views_drop_pin.tcl PIN SOURCE.lib COPY.lib"
  exit 2
}
lassign $argv pin source copy

set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

proc balance {line} {
  expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}
}

# The pin's group runs from its head to the brace that closes it.
regsub -all {[][\\.*+?(){}^$|]} $pin {\\&} quoted
set head "^\\s*pin\\s*\\(\\s*\"?$quoted\"?\\s*\\)\\s*\\{"
set kept {}
set depth 0
set found 0
foreach line $lines {
  if {$depth == 0 && [regexp $head $line]} {
    incr found
    set depth [balance $line]
  } elseif {$depth > 0} {
    incr depth [balance $line]
  } else {
    lappend kept $line
  }
}

if {$found != 1} {
  puts stderr "views_drop_pin: $source has $found groups of pin $pin, expected one"
  exit 1
}
set channel [open $copy w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "views_drop_pin: $copy is $source without pin $pin"
