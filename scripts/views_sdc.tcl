if {[llength $argv] != 2} {
  puts stderr "usage: tclsh views_sdc.tcl SOURCE.sdc COPY.sdc"
  exit 2
}
lassign $argv source copy

set channel [open $source r]
set text [read $channel]
close $channel

# COMMANDS
# A driving cell on the clock port is counted into every arc of a timing model, so drivers and loads are
# dropped and left to the chip. A continued command is kept or dropped whole.
set kept {}
set dropped {set_driving_cell 0 set_load 0}
set command ""
foreach line [split $text \n] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {[dict exists $dropped $word]} {
    dict incr dropped $word
  } else {
    lappend kept $command
  }
  set command ""
}

dict for {word count} $dropped {
  if {$count == 0} {
    puts stderr "views_sdc: $source has no $word command"
    exit 1
  }
}

set channel [open $copy w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "views_sdc: $copy without [dict get $dropped set_driving_cell] set_driving_cell and [dict get $dropped set_load] set_load commands"
