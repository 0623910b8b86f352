# Usage: tclsh tb/gate/break_chain.tcl NETLIST ORDER_LIST cut CHAIN POSITION OUT
#        tclsh tb/gate/break_chain.tcl NETLIST ORDER_LIST cross CHAIN OTHER_CHAIN POSITION OUT

set usage "usage: tclsh break_chain.tcl NETLIST ORDER_LIST cut CHAIN POSITION OUT\n       tclsh break_chain.tcl NETLIST ORDER_LIST cross CHAIN OTHER_CHAIN POSITION OUT"
set arguments [lassign $argv netlist_path order_path mode]
switch -- $mode {
  cut {
    if {[llength $arguments] != 3} {
      puts stderr $usage
      exit 2
    }
    lassign $arguments chain position out_path
    set chains [list $chain]
  }
  cross {
    if {[llength $arguments] != 4} {
      puts stderr $usage
      exit 2
    }
    lassign $arguments chain other position out_path
    set chains [list $chain $other]
  }
  default {
    puts stderr $usage
    exit 2
  }
}

set file [open $order_path r]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 3} {
    lassign $line line_chain line_position flop
    set flop_at($line_chain,$line_position) $flop
  }
}
close $file

set file [open $netlist_path r]
set text [read $file]
close $file

proc replace_scan_data {statement net} {
  regexp -indices {\.SCD\(\s*[^()\s]+\s*\)} $statement range
  string replace $statement {*}$range ".SCD($net)"
}

# The statement of each flop and its SCD connection.
set flops {}
foreach target $chains {
  if {![info exists flop_at($target,$position)]} {
    puts stderr "break_chain: chain $target has no position $position"
    exit 1
  }
  set flop $flop_at($target,$position)
  set start [string first " $flop " $text]
  if {$start < 0} {
    puts stderr "break_chain: $flop not found in $netlist_path"
    exit 1
  }
  set start [string last "\n" $text $start]
  set stop [string first ";" $text $start]
  set statement [string range $text $start $stop]
  if {![regexp {\.SCD\(\s*([^()\s]+)\s*\)} $statement -> net]} {
    puts stderr "break_chain: $flop has no SCD connection"
    exit 1
  }
  lappend flops [list $flop $start $stop $statement $net]
}

# EDIT
# A cut leaves the SCD pin open. A cross swaps the two SCD nets, so each chain goes on with the other's bits.
# Statements are replaced from the end of the text backwards, so the earlier offsets stay valid.
set edits {}
if {$mode eq "cut"} {
  lassign [lindex $flops 0] flop start stop statement net
  set statement [replace_scan_data $statement ""]
  lappend edits [list $start $stop $statement]
  puts "break_chain: cut chain $chain at position $position, $flop no longer takes $net"
} else {
  lassign [lindex $flops 0] flop start stop statement net
  lassign [lindex $flops 1] other_flop other_start other_stop other_statement other_net
  set statement [replace_scan_data $statement "$other_net "]
  set other_statement [replace_scan_data $other_statement "$net "]
  lappend edits [list $start $stop $statement] [list $other_start $other_stop $other_statement]
  puts "break_chain: crossed chains $chain and $other at position $position"
}
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  lassign $edit start stop statement
  set text [string replace $text $start $stop $statement]
}

set file [open $out_path w]
puts -nonewline $file $text
close $file
