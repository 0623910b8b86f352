# Usage: tclsh tb/gate/scan_chains.tcl NETLIST LENGTHS_SVH ORDER_LIST

source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist_path lengths_path order_path
if {$order_path eq ""} {
  puts stderr "usage: tclsh scan_chains.tcl NETLIST LENGTHS_SVH ORDER_LIST"
  exit 2
}
set chain_count 8

set cells [read_netlist $netlist_path]

set scan_flops {}
foreach name [array names cell_pins] {
  if {[dict exists $cell_pins($name) SCD]} {
    lappend scan_flops $name
  }
}
if {[llength $scan_flops] == 0} {
  puts "FAIL scan: $netlist_path has no scan flops"
  exit 1
}

# TRACE
# Each link runs from a flop's Q, or the scan input, through any hold or repair buffers and inverter pairs to
# exactly one SCD pin. A link through an odd number of inverters is reported, since the testbench expects none.
set failed 0
set lengths {}
set order {}
foreach name $scan_flops {
  set on_chain($name) 0
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set position 0
  while {1} {
    set next_flops {}
    set ports {}
    set inverted 0
    dict for {reached inversions} [buffered_nets $net] {
      set found 0
      if {[regexp {^scan_out\[(\d+)\]$} $reached -> port]} {
        lappend ports $port
        set found 1
      }
      if {[info exists net_loads($reached)]} {
        foreach load $net_loads($reached) {
          if {[lindex $load 1] eq "SCD"} {
            lappend next_flops [lindex $load 0]
            set found 1
          }
        }
      }
      if {$found && $inversions % 2} {
        set inverted 1
      }
    }

    if {[llength $next_flops] == 0 && $ports eq [list $chain]} {
      break
    }
    if {[llength $next_flops] != 1 || [llength $ports] != 0} {
      puts "FAIL chain $chain: position $position, net $net reaches [llength $next_flops] scan inputs and scan outputs {$ports}"
      set failed 1
      break
    }
    if {$inverted} {
      puts "FAIL chain $chain: position $position, net $net reaches the next scan input inverted"
      set failed 1
      break
    }
    set flop [lindex $next_flops 0]
    if {$on_chain($flop)} {
      puts "FAIL chain $chain: $flop is reached twice"
      set failed 1
      break
    }
    set on_chain($flop) 1
    lappend order [list $chain $position $flop]
    set net [dict get $cell_pins($flop) Q]
    incr position
  }
  lappend lengths $position
  puts "chain $chain: $position flops"
}

set stray 0
foreach name $scan_flops {
  if {!$on_chain($name)} {
    incr stray
  }
}
if {$stray > 0} {
  puts "FAIL scan: $stray of [llength $scan_flops] scan flops lie on no chain"
  set failed 1
}
if {$failed} {
  exit 1
}

# OUTPUT
set file [open $lengths_path w]
puts $file "localparam int SCAN_CHAINS = $chain_count;"
puts $file ""
puts $file "function automatic int scan_length(int chain);"
puts $file "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $file "    $chain: return [lindex $lengths $chain];"
}
puts $file "    default: return 0;"
puts $file "  endcase"
puts $file "endfunction"
close $file

set file [open $order_path w]
foreach entry $order {
  puts $file $entry
}
close $file

puts "PASS scan chains: [llength $scan_flops] scan flops of $cells cells on $chain_count chains, lengths [join $lengths { }]"
