# Usage: tclsh tb/gate/cell_models.tcl KIT_CELLS_V OUT_V

lassign $argv kit_path out_path
if {$out_path eq ""} {
  puts stderr "usage: tclsh cell_models.tcl KIT_CELLS_V OUT_V"
  exit 2
}

set file [open $kit_path r]
set text [read $file]
close $file

# FLIP-FLOP OUTPUTS
# Every flip-flop output gets the delay CLOCK_TO_Q. Without a delay a flop behind a deeper clock buffer can
# take its neighbour's new Q in the same time step and lose a bit; with it, every flop updates after the
# whole clock tree has switched. The copy lives only in the build folder.
set parts {}
set delayed 0
foreach part [split [string map [list endmodule \x01] $text] \x01] {
  if {[regexp {module\s+(\S+)\s*\(.*\mihp_dff} $part -> name]} {
    if {[regsub -all {\mbuf \((Q|Q_N), } $part "buf #(`CLOCK_TO_Q) (\\1, " part] == 0} {
      puts stderr "cell_models: $name has no output buffer to delay"
      exit 1
    }
    incr delayed
  }
  lappend parts $part
}

set file [open $out_path w]
puts -nonewline $file [join $parts endmodule]
close $file
puts "cell_models: $delayed flip-flops with a delay on Q"
