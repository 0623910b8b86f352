# Net names are kept as written, so an escaped name keeps its backslash and loses its closing space.
proc read_netlist {path} {
  global cell_type cell_pins net_loads net_driver

  set file [open $path r]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text

  set start [string first "module " $text]
  set stop [string first "endmodule" $text]
  if {$start < 0 || $stop < 0} {
    error "$path holds no module"
  }
  if {[string first "endmodule" $text [expr {$stop + 1}]] >= 0} {
    error "$path holds more than one module, not a flat netlist"
  }
  set body [string range $text $start [expr {$stop - 1}]]

  # Escaped names may hold any character but white space, so they are matched first.
  set name_pattern {(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}
  set instance_pattern "^\\s*(\[A-Za-z_\]\[A-Za-z0-9_\]*)\\s+$name_pattern\\s*\\((.*)\\)\\s*\$"
  set count 0
  # A port whose net bears another name is written as an assign of that net to the port. The net is then read
  # under the port's name; any other assign is refused.
  set alias [dict create]
  foreach statement [lrange [split $body ";"] 1 end] {
    set statement [string trim $statement]
    if {[string match "assign*" $statement]} {
      set assign_pattern "^assign\\s+${name_pattern}(\\\[\\d+\\\])?\\s*=\\s*${name_pattern}\\s*\$"
      if {![regexp $assign_pattern $statement -> port index net]} {
        error "unexpected assign in $path: [string range $statement 0 80]"
      }
      dict set alias $net $port$index
    }
  }
  foreach statement [lrange [split $body ";"] 1 end] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(input|output|inout|wire|assign|reg)\M} $statement]} {
      continue
    }
    if {![regexp $instance_pattern $statement -> type name connections]} {
      error "unparsed statement in $path: [string range $statement 0 80]"
    }
    if {[string match "sg13g2_fill_*" $type] || [string match "sg13g2_decap_*" $type]} {
      continue
    }
    set cell_type($name) $type
    set pins {}
    set matches [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\{[^{}]*\}|(?:\\\S+|[^()\s])*)\s*\)} $connections]
    if {[llength $matches] / 3 != [regexp -all {\.[A-Za-z0-9_]+\s*\(} $connections]} {
      error "unparsed connection of $name in $path"
    }
    foreach {-> pin connection} $matches {
      if {[dict exists $alias $connection]} {
        set connection [dict get $alias $connection]
      }
      dict set pins $pin $connection
      # A bus pin of a macro is a concatenation of single nets.
      if {[string index $connection 0] eq "\{"} {
        set nets {}
        foreach member [split [string range $connection 1 end-1] ","] {
          lappend nets [string trim $member]
        }
      } elseif {$connection eq ""} {
        set nets {}
      } else {
        set nets [list $connection]
      }
      foreach net $nets {
        if {$pin in {X Y Q Q_N GCLK L_HI L_LO} || [string match "*_DOUT" $pin]} {
          set net_driver($net) [list $name $pin]
        } else {
          lappend net_loads($net) [list $name $pin]
        }
      }
    }
    set cell_pins($name) $pins
    incr count
  }
  return $count
}

# Nets reached from a net through buffers and inverters, each with the count of inverters on its way, so an
# inverter pair inserted by repair counts as a plain wire.
proc buffered_nets {net} {
  global cell_type cell_pins net_loads
  set reached [dict create $net 0]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {![info exists net_loads($current)]} {
      continue
    }
    set inversions [dict get $reached $current]
    foreach load $net_loads($current) {
      lassign $load name pin
      if {$pin ne "A"} {
        continue
      }
      if {[string match "sg13g2_buf_*" $cell_type($name)]} {
        set output [dict get $cell_pins($name) X]
        set step 0
      } elseif {[string match "sg13g2_inv_*" $cell_type($name)]} {
        set output [dict get $cell_pins($name) Y]
        set step 1
      } else {
        continue
      }
      if {![dict exists $reached $output]} {
        dict set reached $output [expr {$inversions + $step}]
        lappend queue $output
      }
    }
  }
  return $reached
}
