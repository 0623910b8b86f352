proc usage {} {
  puts stderr "usage: tclsh views_check.tcl -top NAME -database ODB -def DEF -netlist V -lef LEF -gds GDS\
    -liberty MODE CORNER LIB ... -parasitics CORNER SPEF FACTOR ... -dont_use COPY LIST -cells REPORT\
    -sdc MODE CORNER MODE_SDC CHIP_SDC ... -slacks MODE CORNER mode|chip FILE ... \[-free_layer LAYER\]"
  exit 2
}

# SETTINGS
set top ""
set database ""
set def ""
set netlist ""
set lef ""
set gds ""
set models {}
set parasitics {}
set dont_use {}
set cells ""
set constraints {}
set slacks {}
set free_layers {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set option [lindex $argv $index]
  switch -- $option {
    -top - -database - -def - -netlist - -lef - -gds - -cells {
      set [string range $option 1 end] [lindex $argv [incr index]]
    }
    -liberty {
      dict set models [lindex $argv [incr index]] [lindex $argv [incr index]] [lindex $argv [incr index]]
    }
    -parasitics {
      dict set parasitics [lindex $argv [incr index]] [lrange $argv [incr index] [incr index]]
    }
    -dont_use {
      set dont_use [lrange $argv [incr index] [incr index]]
    }
    -sdc {
      dict set constraints [lindex $argv [incr index]] [lindex $argv [incr index]] \
        [lrange $argv [incr index] [incr index]]
    }
    -slacks {
      dict set slacks [lindex $argv [incr index]] [lindex $argv [incr index]] [lindex $argv [incr index]] \
        [lindex $argv [incr index]]
    }
    -free_layer {
      lappend free_layers [lindex $argv [incr index]]
    }
    default {
      usage
    }
  }
}

# Every kind of view must be given: a check that is left out must not read as passed.
set view_modes {func shift}
set view_corners {slow typ fast}
set timed_corners {slow fast}
if {$top eq "" || $database eq "" || $def eq "" || $netlist eq "" || $lef eq "" || $gds eq "" || $cells eq ""
    || [llength $dont_use] != 2 || ![dict exists $parasitics nominal]} {
  usage
}
foreach mode $view_modes {
  foreach corner $view_corners {
    if {![dict exists $constraints $mode $corner]} {
      usage
    }
  }
  foreach corner $timed_corners {
    if {![dict exists $models $mode $corner] || ![dict exists $parasitics $corner]
        || ![dict exists $slacks $mode $corner mode] || ![dict exists $slacks $mode $corner chip]} {
      usage
    }
  }
}

# Clock-to-output is compared at this clock slew (ns) and load (pF), the load that the constraints give an output.
set compare_slew 0.0
set compare_load 0.020
set clock clk
set record_prefix s_axis_rec_
set flush_valid m_axis_flush_tvalid
set scan_in_prefix scan_in
set scan_out_prefix scan_out

# Port slacks of the chip's constraints may differ from the mode's by this much (ns). The budgets are written
# to 0.1 ps, so rounding alone moves a slack by up to 0.05 ps.
set slack_tolerance 0.0001

# RESULTS
set failures 0
proc pass {item text} {
  puts "PASS $item: $text"
}
proc fail {item text} {
  incr ::failures
  puts "FAIL $item: $text"
}
proc figure {name value} {
  puts "FIGURE $name $value"
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# NETLIST PORTS
# {bit direction} of every port of the top module, buses taken apart.
proc netlist_ports {path top} {
  set channel [open $path r]
  set inside 0
  set header ""
  set ports {}
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp "^\\s*module\\s+$top\\M(.*)" $line -> rest]} {
        set inside 1
        set header $rest
        while {[string first ";" $header] < 0 && [gets $channel line] >= 0} {
          append header " " $line
        }
      }
      continue
    }
    if {[regexp {^\s*endmodule\M} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);} $line -> direction msb lsb names]} {
      continue
    }
    foreach name [split $names ,] {
      set name [string trim $name]
      if {$msb eq ""} {
        dict set ports $name $direction
        continue
      }
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  close $channel
  if {!$inside} {
    error "$path has no module $top"
  }
  set listed [regexp -all -inline {[A-Za-z_][A-Za-z0-9_$]*} [lindex [split $header ";"] 0]]
  set declared [lsort -unique [lmap bit [dict keys $ports] { regsub {\[\d+\]$} $bit {} }]]
  if {[lsort $listed] ne $declared} {
    error "the port list of $top in $path does not match its declarations"
  }
  return $ports
}

# DEF DIE
# Width and height of the die in microns, from the head of the DEF.
proc def_die {path} {
  set channel [open $path r]
  set units ""
  set size ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
      set xs {}
      set ys {}
      foreach {-> x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points] {
        lappend xs $x
        lappend ys $y
      }
      if {$units eq "" || [llength $xs] < 2} {
        break
      }
      set size [list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}] \
        [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]]
      break
    }
    if {[regexp {^\s*(COMPONENTS|PINS|NETS)\s} $line]} {
      break
    }
  }
  close $channel
  if {$size eq ""} {
    error "no UNITS and DIEAREA at the head of $path"
  }
  return $size
}

# LEF ABSTRACT
# The macro as a dict: name, class, size, pins {name {direction use shapes {layer count}}}, obstructions {layer count}.
proc lef_macro {path} {
  regsub -all -line {#.*$} [read_text $path] "" text
  set tokens [regexp -all -inline {"[^"]*"|;|[^\s;]+} $text]
  set count [llength $tokens]
  set macros {}
  set at 0
  while {$at < $count} {
    set token [lindex $tokens $at]
    if {$token eq "END"} {
      incr at 2
    } elseif {$token eq "MACRO"} {
      set macro [dict create name [lindex $tokens [incr at]] class "" size "" pins {} obstructions {}]
      incr at
      while {$at < $count && !([lindex $tokens $at] eq "END" && [lindex $tokens $at+1] eq [dict get $macro name])} {
        set token [lindex $tokens $at]
        switch -- $token {
          CLASS {
            dict set macro class [lindex $tokens $at+1]
            set at [lef_skip $tokens $at]
          }
          SIZE {
            dict set macro size [list [lindex $tokens $at+1] [lindex $tokens $at+3]]
            set at [lef_skip $tokens $at]
          }
          PIN {
            set name [lindex $tokens [incr at]]
            set pin [dict create direction "" use SIGNAL shapes {}]
            set layer ""
            incr at
            while {$at < $count && !([lindex $tokens $at] eq "END" && [lindex $tokens $at+1] eq $name)} {
              switch -- [lindex $tokens $at] {
                PORT - END {
                  incr at
                }
                DIRECTION {
                  dict set pin direction [lindex $tokens $at+1]
                  set at [lef_skip $tokens $at]
                }
                USE {
                  dict set pin use [lindex $tokens $at+1]
                  set at [lef_skip $tokens $at]
                }
                LAYER {
                  set layer [lindex $tokens $at+1]
                  set at [lef_skip $tokens $at]
                }
                RECT - POLYGON {
                  if {$layer eq ""} {
                    error "$path: pin $name has a shape before any LAYER"
                  }
                  dict update pin shapes shapes { dict incr shapes $layer }
                  set at [lef_skip $tokens $at]
                }
                default {
                  set at [lef_skip $tokens $at]
                }
              }
            }
            if {$at >= $count} {
              error "$path: pin $name has no END"
            }
            dict set macro pins $name $pin
            incr at 2
          }
          OBS {
            set layer ""
            incr at
            while {$at < $count && [lindex $tokens $at] ne "END"} {
              switch -- [lindex $tokens $at] {
                LAYER {
                  set layer [lindex $tokens $at+1]
                }
                RECT - POLYGON {
                  dict update macro obstructions obstructions { dict incr obstructions $layer }
                }
              }
              set at [lef_skip $tokens $at]
            }
            incr at
          }
          default {
            set at [lef_skip $tokens $at]
          }
        }
      }
      if {$at >= $count} {
        error "$path: macro [dict get $macro name] has no END"
      }
      lappend macros $macro
      incr at 2
    } else {
      set at [lef_skip $tokens $at]
    }
  }
  if {[llength $macros] != 1} {
    error "$path holds [llength $macros] macros, expected one"
  }
  return [lindex $macros 0]
}

# Index of the first token after the statement that starts at index.
proc lef_skip {tokens index} {
  set end [lsearch -exact -start $index $tokens ";"]
  if {$end < 0} {
    error "a LEF statement at token $index has no end"
  }
  return [expr {$end + 1}]
}

# LIBERTY
# The file as a tree of statements: {group TYPE ARGUMENTS CHILDREN}, {complex NAME ARGUMENTS} and
# {simple NAME VALUE}. Text that is neither a statement nor a comment stops the check.
proc liberty_tree {path} {
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set token_pattern {"[^"]*"|[{}();:,]|[^\s{}();:,"]+}
  set rest [string trim [regsub -all $token_pattern $text ""]]
  if {$rest ne ""} {
    error "$path: unparsed text [string range $rest 0 40]"
  }
  set ::liberty_tokens [regexp -all -inline $token_pattern $text]
  set ::liberty_at 0
  set tree [liberty_statements $path]
  if {$::liberty_at < [llength $::liberty_tokens]} {
    error "$path: unparsed token '[lindex $::liberty_tokens $::liberty_at]'"
  }
  return $tree
}

proc liberty_next {} {
  set token [lindex $::liberty_tokens $::liberty_at]
  incr ::liberty_at
  return $token
}

proc liberty_statements {path} {
  set statements {}
  while {$::liberty_at < [llength $::liberty_tokens]} {
    set name [lindex $::liberty_tokens $::liberty_at]
    if {$name eq "\}"} {
      return $statements
    }
    if {[regexp {^[{}();:,]$} $name]} {
      error "$path: unexpected '$name' at token $::liberty_at"
    }
    incr ::liberty_at
    set mark [liberty_next]
    if {$mark eq ":"} {
      set value [liberty_next]
      if {[regexp {^[{}();:,]?$} $value] || [liberty_next] ne ";"} {
        error "$path: attribute $name has no single value and end"
      }
      lappend statements [list simple $name [string trim $value \"]]
    } elseif {$mark eq "("} {
      set arguments {}
      while {[set token [liberty_next]] ne ")"} {
        if {$token in {"" ; \{ \}}} {
          error "$path: arguments of $name have no end"
        }
        if {$token ne ","} {
          lappend arguments [string trim $token \"]
        }
      }
      set token [lindex $::liberty_tokens $::liberty_at]
      if {$token eq "\{"} {
        incr ::liberty_at
        set children [liberty_statements $path]
        if {[liberty_next] ne "\}"} {
          error "$path: group $name ([join $arguments ,]) has no end"
        }
        lappend statements [list group $name $arguments $children]
      } else {
        if {$token eq ";"} {
          incr ::liberty_at
        }
        lappend statements [list complex $name $arguments]
      }
    } else {
      error "$path: unexpected '$mark' after $name"
    }
  }
  return $statements
}

proc groups {children type} {
  lmap statement $children {
    if {[lindex $statement 0] eq "group" && [lindex $statement 1] eq $type} { set statement } else continue
  }
}

proc attribute {children name {default ""}} {
  foreach statement $children {
    if {[lindex $statement 0] eq "simple" && [lindex $statement 1] eq $name} {
      return [lindex $statement 2]
    }
  }
  return $default
}

proc complex_values {children name} {
  foreach statement $children {
    if {[lindex $statement 0] eq "complex" && [lindex $statement 1] eq $name} {
      return [lmap text [lindex $statement 2] { split [string map {" " ""} $text] , }]
    }
  }
  return ""
}

# {pin {direction TIMING_GROUPS}} of the cell, bus bits included. A bus without pin groups stands for all of its
# bits, with the range of its type.
proc liberty_pins {library cell} {
  set types {}
  foreach type [groups [lindex $library 3] type] {
    dict set types [lindex $type 2 0] [list [attribute [lindex $type 3] bit_from] [attribute [lindex $type 3] bit_to]]
  }
  set pins {}
  foreach statement [lindex $cell 3] {
    lassign $statement kind type arguments children
    if {$kind ne "group"} {
      continue
    }
    if {$type eq "pin"} {
      foreach name $arguments {
        dict set pins $name [list [attribute $children direction] [groups $children timing]]
      }
    } elseif {$type eq "bus"} {
      set bus [lindex $arguments 0]
      set direction [attribute $children direction]
      set timing [groups $children timing]
      set bits [groups $children pin]
      if {![llength $bits]} {
        set range [dict get $types [attribute $children bus_type]]
        lassign $range from to
        set step [expr {$from <= $to ? 1 : -1}]
        for {set bit $from} {$bit != $to + $step} {incr bit $step} {
          dict set pins "$bus\[$bit\]" [list $direction $timing]
        }
      }
      foreach bit $bits {
        set bit_children [lindex $bit 3]
        foreach name [lindex $bit 2] {
          if {[string index $name 0] eq "\["} {
            set name $bus$name
          }
          dict set pins $name [list [attribute $bit_children direction $direction] [concat $timing [groups $bit_children timing]]]
        }
      }
    }
  }
  return $pins
}

# Timing groups of a pin that relate to a pin with a given type.
proc arcs {timing related type} {
  lmap group $timing {
    set children [lindex $group 3]
    if {[attribute $children related_pin] eq $related && [attribute $children timing_type] eq $type} { set group } else continue
  }
}

# Value of a delay table at a clock slew and an output load, interpolated along each index and extrapolated
# past its ends as a timer does.
proc table_value {templates table slew load} {
  lassign $table kind name arguments children
  set template [lindex $arguments 0]
  set values [concat {*}[complex_values $children values]]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  if {![dict exists $templates $template]} {
    error "table $name refers to template $template, which the library lacks"
  }
  set axes {}
  foreach number {1 2} {
    set variable [dict get $templates $template variable_$number]
    set index [complex_values $children index_$number]
    if {$index eq ""} {
      set index [dict get $templates $template index_$number]
    }
    set index [lindex $index 0]
    switch -- $variable {
      "" { continue }
      input_net_transition { set point $slew }
      total_output_net_capacitance { set point $load }
      default { error "table $name varies with $variable" }
    }
    lappend axes [list $index $point]
  }
  set sizes [lmap axis $axes { llength [lindex $axis 0] }]
  if {[tcl::mathop::* {*}$sizes] != [llength $values]} {
    error "table $name holds [llength $values] values for indexes of $sizes"
  }
  # Weights along each axis, as {position weight} pairs.
  set weights {}
  foreach axis $axes {
    lassign $axis index point
    if {[llength $index] == 1} {
      lappend weights [list 0 1.0]
      continue
    }
    set low 0
    while {$low < [llength $index] - 2 && $point > [lindex $index $low+1]} {
      incr low
    }
    set fraction [expr {($point - [lindex $index $low]) / double([lindex $index $low+1] - [lindex $index $low])}]
    lappend weights [list $low [expr {1.0 - $fraction}] [expr {$low + 1}] $fraction]
  }
  set total 0.0
  if {[llength $axes] == 1} {
    foreach {position weight} [lindex $weights 0] {
      set total [expr {$total + $weight * [lindex $values $position]}]
    }
  } else {
    set columns [lindex $sizes 1]
    foreach {row row_weight} [lindex $weights 0] {
      foreach {column column_weight} [lindex $weights 1] {
        set total [expr {$total + $row_weight * $column_weight * [lindex $values [expr {$row * $columns + $column}]]}]
      }
    }
  }
  return $total
}


# NETLIST INSTANCES
# {type count} of the top module's instances, and whether the module ends.
proc netlist_instances {path top} {
  set text [read_text $path]
  if {![regexp -indices "(?:^|\\n)\\s*module\\s+$top\\M" $text found]} {
    error "$path has no module $top"
  }
  set body [string range $text [lindex $found 1] end]
  set ended [regexp -indices {\n\s*endmodule\M} $body end]
  if {$ended} {
    set body [string range $body 0 [lindex $end 0]]
  }
  set counts {}
  foreach {-> type} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $body] {
    dict incr counts $type
  }
  return [list $counts $ended]
}

# DEF COMPONENTS
proc def_components {path} {
  set channel [open $path r]
  set count ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> count]} {
      break
    }
  }
  close $channel
  if {$count eq ""} {
    error "$path has no COMPONENTS"
  }
  return $count
}

# GDS
# Names of the structures that no other structure places. The stream is searched for the records that open a
# structure (BGNSTR, then STRNAME) and for a placing record (SREF or AREF, then SNAME) of each name, which is
# far faster in Tcl than a walk over every record. A false match can only add a structure, never hide a top.
proc gds_tops {path} {
  set channel [open $path r]
  fconfigure $channel -translation binary -encoding iso8859-1
  set data [read $channel]
  close $channel
  if {[string range $data 2 3] ne "\x00\x02" || [string range $data end-3 end] ne "\x00\x04\x04\x00"} {
    return [list {} {} "does not start with HEADER and end with ENDLIB"]
  }
  set structures {}
  set at 0
  while {[set at [string first "\x00\x1c\x05\x02" $data $at]] >= 0} {
    set next [expr {$at + 28}]
    if {[string range $data $next+2 $next+3] eq "\x06\x06"} {
      scan [string range $data $next $next+1] %c%c high low
      lappend structures [string trimright [string range $data $next+4 [expr {$next + $high * 256 + $low - 1}]] \x00]
    }
    incr at 4
  }
  set tops {}
  foreach name $structures {
    set padded $name[string repeat \x00 [expr {[string length $name] % 2}]]
    set length [expr {[string length $padded] + 4}]
    set record [format %c%c [expr {$length / 256}] [expr {$length % 256}]]\x12\x06$padded
    set placed 0
    set at -1
    while {!$placed && [set at [string first $record $data [incr at]]] >= 0} {
      set placed [expr {[string range $data $at-4 $at-1] in {"\x00\x04\x0a\x00" "\x00\x04\x0b\x00"}}]
    }
    if {!$placed} {
      lappend tops $name
    }
  }
  return [list $structures $tops ""]
}

# SPEF
# The design name and capacitance unit from the head of a SPEF file, and the channel left after that line.
proc spef_head {path} {
  set channel [open $path r]
  fconfigure $channel -translation binary
  set design ""
  set unit ""
  set head ""
  for {set number 0} {$number < 40 && [gets $channel line] >= 0} {incr number} {
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value scale]} {
      set unit [list $value $scale]
      break
    }
    append head $line \n
  }
  return [list $design $unit $head $channel]
}

# True where the two channels hold the same bytes from here on.
proc same_rest {first second} {
  while {1} {
    set one [read $first 4194304]
    set other [read $second 4194304]
    if {$one ne $other} {
      return 0
    }
    if {$one eq ""} {
      return 1
    }
  }
}

# SDC
# Text with every run of blanks as one space, so that commands compare across their indentation and line breaks.
proc squeeze {text} {
  string trim [regsub -all {\s+} [regsub -all {\\\n} $text " "] " "]
}

# Whole commands of an SDC file, a continued or bracketed command as one.
proc sdc_commands {path} {
  set commands {}
  set command ""
  foreach line [split [read_text $path] \n] {
    append command $line
    if {![info complete $command] || [string index $line end] eq "\\"} {
      append command \n
      continue
    }
    lappend commands [string trim $command]
    set command ""
  }
  return $commands
}

# PLAIN SDC
# A plain file holds comments and SDC commands whose words are numbers, options, names, braced lists and object
# queries, one command to a line or continued with a backslash. Variables, control flow and any other command
# are refused, since a timer that reads SDC without a Tcl interpreter can't follow them.
set sdc_command_names {create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_input_delay set_output_delay set_load set_driving_cell
  set_input_transition set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay
  set_disable_timing set_max_fanout set_max_transition set_max_capacitance set_timing_derate set_units}
set sdc_query_names {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
  all_clocks all_registers current_design}

# Words of a command from index at up to the closing bracket or the end, as {kind text} pairs (literal, braces,
# or query with its own words as text), and the index after them.
proc sdc_words {text at close} {
  set words {}
  set length [string length $text]
  while {1} {
    while {$at < $length && [string is space [string index $text $at]]} {
      incr at
    }
    if {$at >= $length} {
      if {$close ne ""} {
        error "a bracket has no end"
      }
      return [list $words $at]
    }
    set start $at
    set char [string index $text $at]
    if {$char eq $close} {
      return [list $words [expr {$at + 1}]]
    }
    if {$char eq "\{"} {
      set depth 0
      for {} {$at < $length} {incr at} {
        set char [string index $text $at]
        if {$char eq "\{"} {
          incr depth
        } elseif {$char eq "\}" && [incr depth -1] == 0} {
          break
        }
      }
      if {$at >= $length} {
        error "a brace has no end"
      }
      set inner [string range $text $start+1 $at-1]
      if {[regexp {[$\\"]} $inner]} {
        error "the braces {[string range $inner 0 30]} hold a \$, a backslash or a quote"
      }
      lappend words [list braces $inner]
      incr at
    } elseif {$char eq "\["} {
      lassign [sdc_words $text [expr {$at + 1}] "\]"] inner at
      lappend words [list query $inner]
    } else {
      while {$at < $length && ![regexp {[\s\[\]{}]} [string index $text $at]]} {
        incr at
      }
      set word [string range $text $start $at-1]
      if {$word eq ""} {
        error "a stray '$char'"
      }
      if {![regexp {^(-?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?|-[A-Za-z_]\w*|[A-Za-z_][\w./:]*)$} $word]} {
        error "'$word' is no number, option or name"
      }
      lappend words [list literal $word]
    }
    set next [string index $text $at]
    if {$at < $length && ![string is space $next] && $next ne $close} {
      error "'[string range $text $start $at]' runs into the next word"
    }
  }
}

proc sdc_plain_words {words names what} {
  lassign [lindex $words 0] kind name
  if {$kind ne "literal" || $name ni $names} {
    error "'[string range [join [lindex $words 0 1]] 0 30]' is no $what"
  }
  foreach word [lrange $words 1 end] {
    if {[lindex $word 0] eq "query"} {
      sdc_plain_words [lindex $word 1] $::sdc_query_names "object query"
    }
  }
}

# Problems of a file as "line N: reason", one for each command that is not plain.
proc sdc_plain_problems {path} {
  set problems {}
  set command ""
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    if {$command eq ""} {
      set start $number
    }
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    append command $line
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    if {[catch {sdc_plain_words [lindex [sdc_words $text 0 ""] 0] $::sdc_command_names "SDC command"} message]} {
      lappend problems "line $start: $message"
    }
  }
  if {[string trim $command] ne ""} {
    lappend problems "line $start: the file ends in a continued line"
  }
  return $problems
}

# A slack file as a dict: constraints {path digest}, database, settings {name value} and ports {port {setup hold}}.
proc read_slacks {path} {
  set result [dict create constraints {} database "" settings {} ports {}]
  foreach line [split [read_text $path] \n] {
    switch -- [lindex $line 0] {
      "" { continue }
      constraints { dict set result constraints [lrange $line 1 2] }
      database { dict set result database [lindex $line 1] }
      role { dict set result settings $line }
      port { dict set result ports [lindex $line 1] [lrange $line 2 3] }
      default { error "$path: unknown line [string range $line 0 40]" }
    }
  }
  return $result
}

proc digest {path} {
  lindex [exec sha256sum $path] 0
}

# Latest clock-to-output (ns) of a pin at the compare slew and load; empty without an arc from the clock.
proc clock_to_output {pins templates pin} {
  global clock compare_slew compare_load
  if {![dict exists $pins $pin]} {
    return ""
  }
  # Early and late delays stand in separate groups, so the late one is the largest of them all.
  set late ""
  foreach launch [arcs [lindex [dict get $pins $pin] 1] $clock rising_edge] {
    foreach table [concat [groups [lindex $launch 3] cell_rise] [groups [lindex $launch 3] cell_fall]] {
      set value [table_value $templates $table $compare_slew $compare_load]
      if {$late eq "" || $value > $late} {
        set late $value
      }
    }
  }
  return $late
}

# The first few names of a list, for a message.
proc some {names} {
  return "[lrange $names 0 4][expr {[llength $names] > 5 ? " ..." : ""}]"
}

# CHECKS
# Each kind of view is checked on its own, so that a view that can't be read fails alone.
proc check_netlist {} {
  global top def netlist ports instances
  set ports [netlist_ports $netlist $top]
  figure ports "[dict size $ports] bits in $netlist"
  lassign [netlist_instances $netlist $top] counts ended
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  set components [def_components $def]
  figure netlist_instances "$total of [dict size $counts] cell types"
  if {!$ended} {
    fail netlist "$netlist ends inside module $top"
    return
  }
  set instances $counts
  if {$total != $components} {
    fail netlist "$total instances, the DEF has $components components"
  } else {
    pass netlist "$total instances, as the DEF's components"
  }
}

proc check_abstract {} {
  global top def lef free_layers ports

  set die [def_die $def]
  set macro [lef_macro $lef]
  figure die_um [format "%.3f x %.3f" {*}$die]
  if {[dict get $macro size] eq ""} {
    fail lef "macro [dict get $macro name] has no SIZE"
  } else {
    figure lef_size_um [format "%.3f x %.3f" {*}[dict get $macro size]]
    if {abs([lindex [dict get $macro size] 0] - [lindex $die 0]) > 0.0005
        || abs([lindex [dict get $macro size] 1] - [lindex $die 1]) > 0.0005} {
      fail lef "size [join [dict get $macro size] { x }] um differs from the die, [join $die { x }] um"
    } else {
      pass lef "size equals the die"
    }
  }
  if {[dict get $macro name] ne $top || [dict get $macro class] ne "BLOCK"} {
    fail lef "macro [dict get $macro name] of class [dict get $macro class], expected $top of class BLOCK"
  }

  set lef_pins [dict get $macro pins]
  set missing 0
  set signal_layers {}
  dict for {bit direction} $ports {
    if {![dict exists $lef_pins $bit]} {
      fail pins "LEF lacks $bit"
      incr missing
      continue
    }
    set pin [dict get $lef_pins $bit]
    if {![dict size [dict get $pin shapes]]} {
      fail pins "LEF pin $bit has no shape"
      incr missing
    }
    if {[string tolower [dict get $pin direction]] ne $direction} {
      fail pins "LEF pin $bit is [dict get $pin direction], the netlist's port is $direction"
      incr missing
    }
    foreach layer [dict keys [dict get $pin shapes]] {
      dict set signal_layers $layer 1
    }
  }
  set supplies {}
  dict for {name pin} $lef_pins {
    if {[dict get $pin use] in {POWER GROUND}} {
      if {[dict size [dict get $pin shapes]]} {
        dict lappend supplies [dict get $pin use] $name
      }
    } elseif {![dict exists $ports $name]} {
      fail pins "LEF pin $name is no port of the netlist"
      incr missing
    }
  }
  if {!$missing} {
    pass pins "every port is a LEF pin with shapes and its direction"
  }
  figure lef_pins "[dict size $lef_pins], signals on [lsort [dict keys $signal_layers]]"
  foreach use {POWER GROUND} {
    if {![dict exists $supplies $use]} {
      fail lef "no $use pin with shapes"
    } else {
      figure lef_[string tolower $use] [dict get $supplies $use]
    }
  }
  set obstructions [dict get $macro obstructions]
  if {![dict size $obstructions]} {
    fail lef "no obstruction"
  } else {
    figure lef_obstructions [lsort [dict keys $obstructions]]
  }
  foreach layer $free_layers {
    set users [dict exists $obstructions $layer]
    dict for {name pin} $lef_pins {
      incr users [dict exists [dict get $pin shapes] $layer]
    }
    if {$users} {
      fail lef "$layer, which is left to the chip, is used"
    } else {
      pass lef "$layer is free"
    }
  }
}

# The functional models must time the record stream and the flush stream, the shift models every scan chain.
proc check_model {mode corner path} {
  global top ports clock record_prefix flush_valid scan_in_prefix scan_out_prefix compare_slew compare_load delays
  set name "$mode $corner model"
  set tree [liberty_tree $path]
  set libraries [groups $tree library]
  if {[llength $libraries] != 1} {
    fail model "$name: $path holds [llength $libraries] libraries, expected one"
    return
  }
  set library [lindex $libraries 0]
  set cells [groups [lindex $library 3] cell]
  if {[llength $cells] != 1 || [lindex $cells 0 2 0] ne $top} {
    fail model "$name: $path holds cells [lmap cell $cells { lindex $cell 2 0 }], expected $top alone"
    return
  }
  set templates {}
  foreach template [groups [lindex $library 3] lu_table_template] {
    set children [lindex $template 3]
    dict set templates [lindex $template 2 0] [dict create \
      variable_1 [attribute $children variable_1] variable_2 [attribute $children variable_2] \
      index_1 [complex_values $children index_1] index_2 [complex_values $children index_2]]
  }
  set pins [liberty_pins $library [lindex $cells 0]]

  set missing 0
  dict for {bit direction} $ports {
    if {![dict exists $pins $bit]} {
      fail pins "$name lacks $bit"
      incr missing
    } elseif {[lindex [dict get $pins $bit] 0] ne $direction} {
      fail pins "$name has $bit as [lindex [dict get $pins $bit] 0], the netlist's port is $direction"
      incr missing
    }
  }
  foreach bit [dict keys $pins] {
    if {![dict exists $ports $bit]} {
      fail pins "$name pin $bit is no port of the netlist"
      incr missing
    }
  }
  if {!$missing} {
    pass pins "$name has every port with its direction"
  }

  # A port that the model lacks is refused above, so the arcs are asked only of the pins it has.
  set present [lmap bit [dict keys $ports] { expr {[dict exists $pins $bit] ? $bit : [continue]} }]
  if {$mode eq "func"} {
    set inputs [lmap bit $present { expr {[string match $record_prefix* $bit] && [dict get $ports $bit] eq "input" ? $bit : [continue]} }]
    set checks [list setup_rising "record stream input"]
    set output $flush_valid
  } else {
    set inputs [lmap bit $present { expr {[string match $scan_in_prefix* $bit] ? $bit : [continue]} }]
    set checks [list setup_rising "scan input" hold_rising "scan input"]
    set scan_outputs [lmap bit $present { expr {[string match $scan_out_prefix* $bit] ? $bit : [continue]} }]
    set unlaunched [lmap bit $scan_outputs { expr {[clock_to_output $pins $templates $bit] eq "" ? $bit : [continue]} }]
    figure scan_ports_${mode}_$corner "[llength $inputs] inputs and [llength $scan_outputs] outputs"
    if {![llength $scan_outputs]} {
      fail output "$name has no scan output"
    } elseif {[llength $unlaunched]} {
      fail output "$name has no clock-to-output arc from $clock at [some $unlaunched]"
    } else {
      pass output "$name launches every scan output from $clock"
    }
    set output [lindex [lsort -dictionary $scan_outputs] 0]
  }
  if {![llength $inputs]} {
    fail setup "$name has no [lindex $checks 1]"
  }
  foreach {type kind} $checks {
    set unchecked [lmap bit $inputs {
      if {[llength [arcs [lindex [dict get $pins $bit] 1] $clock $type]]} continue
      set bit
    }]
    set check [lindex [split $type _] 0]
    figure ${check}_arcs_${mode}_$corner "[expr {[llength $inputs] - [llength $unchecked]}] of [llength $inputs] ${kind}s"
    if {[llength $unchecked]} {
      fail $check "$name has no $check arc from $clock at [some $unchecked]"
    } elseif {[llength $inputs]} {
      pass $check "$name checks every $kind against $clock"
    }
  }

  set late [clock_to_output $pins $templates $output]
  if {$late eq ""} {
    if {$mode eq "func"} {
      fail output "$name has no clock-to-output arc from $clock to $output"
    }
    return
  }
  dict set delays $mode $corner [list $output $late]
  figure clock_to_output_${mode}_${corner}_ns [format "%.3f at %s, %.3f ns clock slew and %.3f pF" $late $output \
    $compare_slew $compare_load]
  if {[dict exists $pins $clock]} {
    foreach arc [arcs [lindex [dict get $pins $clock] 1] $clock minimum_period] {
      figure minimum_period_${mode}_${corner}_ns [lindex [complex_values [lindex [groups [lindex $arc 3] rise_constraint] 0 3] values] 0 0]
    }
  }
}

proc check_models {} {
  global models delays
  set delays {}
  dict for {mode paths} $models {
    dict for {corner path} $paths {
      if {[catch {check_model $mode $corner $path} message]} {
        fail model "$mode $corner model: $message"
      }
    }
  }
  dict for {mode corners} $delays {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} {
      continue
    }
    lassign [dict get $corners slow] output slow
    lassign [dict get $corners fast] - fast
    if {$fast < $slow} {
      pass output [format "%s fast clock-to-output of %s %.3f ns is below the slow %.3f ns" $mode $output $fast $slow]
    } else {
      fail output [format "%s fast clock-to-output of %s %.3f ns is not below the slow %.3f ns" $mode $output $fast $slow]
    }
  }
}

proc check_gds {} {
  global top gds
  lassign [gds_tops $gds] structures tops problem
  if {$problem ne ""} {
    fail gds "$gds $problem"
    return
  }
  figure gds_structures [llength $structures]
  if {$tops ne [list $top]} {
    fail gds "top cells of $gds are [list $tops], expected $top alone"
  } else {
    pass gds "$gds holds $top as its one top cell"
  }
}

# The slow and fast copies hold the nominal extraction with only the capacitance unit scaled by their factor.
proc check_parasitics {} {
  global top parasitics
  lassign [dict get $parasitics nominal] nominal
  dict for {corner entry} $parasitics {
    lassign $entry path factor
    lassign [spef_head $path] design unit head channel
    set problems {}
    if {$design ne $top} {
      lappend problems "design $design, expected $top"
    }
    if {$unit eq "" || [lindex $unit 1] ne "PF" || ![string is double -strict [lindex $unit 0]]
        || abs([lindex $unit 0] - $factor) > 1e-9} {
      lappend problems "capacitance unit '[join $unit]' in place of '$factor PF'"
    }
    if {$corner ne "nominal" && $unit ne ""} {
      lassign [spef_head $nominal] - - nominal_head nominal_channel
      if {$head ne $nominal_head || ![same_rest $channel $nominal_channel]} {
        lappend problems "more than the capacitance unit differs from $nominal"
      }
      close $nominal_channel
    }
    close $channel
    if {[llength $problems]} {
      fail parasitics "$corner copy $path has [join $problems {, and }]"
    } else {
      pass parasitics [expr {$corner eq "nominal" ? "$path is the nominal extraction of $top in pF" \
        : "$corner copy is the nominal extraction with capacitance times $factor"}]
    }
  }
}

proc list_lines {path} {
  lmap line [split [read_text $path] \n] { expr {[string trim $line] eq "" ? [continue] : [string trim $line]} }
}

proc check_dont_use {} {
  global dont_use
  lassign $dont_use copy list
  set copied [list_lines $copy]
  set listed [list_lines $list]
  figure dont_use_cells [llength $copied]
  if {![llength $copied]} {
    fail dont_use "$copy is empty"
  } elseif {$copied ne $listed} {
    set differences {}
    set lacks [lmap cell $listed { expr {$cell in $copied ? [continue] : $cell} }]
    set adds [lmap cell $copied { expr {$cell in $listed ? [continue] : $cell} }]
    if {[llength $lacks]} {
      lappend differences "lacks [some $lacks]"
    }
    if {[llength $adds]} {
      lappend differences "adds [some $adds]"
    }
    if {![llength $differences]} {
      lappend differences "lists them in another order"
    }
    fail dont_use "$copy differs from $list: [join $differences {, }]"
  } else {
    pass dont_use "$copy holds the [llength $copied] cells of $list"
  }
}

# The report's counts by cell type and its total must be the netlist's.
proc check_cells {} {
  global cells instances netlist
  if {![info exists instances]} {
    puts "NOTE cells: not compared, since $netlist is refused"
    return
  }
  set counts {}
  set total ""
  set removed {}
  set inside 0
  foreach line [split [read_text $cells] \n] {
    if {[regexp {^cell\s+count\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^total\s+(\d+)\s*$} $line -> total]} {
      break
    } elseif {$inside && [regexp {^(\S+)\s+(\d+)\s*(REMOVED)?\s*$} $line -> type count flag]} {
      dict set counts $type $count
      if {$flag ne ""} {
        lappend removed $type
      }
    }
  }
  if {$total eq ""} {
    fail cells "$cells has no table of counts with a total"
    return
  }
  set problems {}
  set sum [tcl::mathop::+ 0 {*}[dict values $counts]]
  set expected [tcl::mathop::+ 0 {*}[dict values $instances]]
  if {$sum != $total} {
    lappend problems "its types add up to $sum, not its total $total"
  }
  if {$total != $expected} {
    lappend problems "total $total against the netlist's $expected instances"
  }
  set differing {}
  foreach type [lsort -unique [concat [dict keys $counts] [dict keys $instances]]] {
    set reported [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    set found [expr {[dict exists $instances $type] ? [dict get $instances $type] : 0}]
    if {$reported != $found} {
      lappend differing "$type $reported against $found"
    }
  }
  if {[llength $differing]} {
    lappend problems "counts differ for [some $differing]"
  }
  if {[llength $removed]} {
    lappend problems "removed cells in use: $removed"
  }
  figure cell_usage_total $total
  if {[llength $problems]} {
    fail cells "$cells: [join $problems {; }]"
  } else {
    pass cells "$cells counts the netlist's $total instances in [dict size $counts] cell types"
  }
}

# The chip's constraints of each corner stand alone: written by the script from the mode's own, for that corner
# and database, as plain SDC with no helper and every other command and comment of the mode kept. At the slow
# and fast corners they must give the mode's port slacks.
proc check_constraints {} {
  global constraints timed_corners
  dict for {mode corners} $constraints {
    dict for {corner paths} $corners {
      lassign $paths mode_sdc chip_sdc
      check_chip_sdc $mode $corner $mode_sdc $chip_sdc
      if {$corner in $timed_corners} {
        check_port_slacks $mode $corner $mode_sdc $chip_sdc
      } else {
        puts "NOTE sdc: $mode $corner port slacks of $chip_sdc are not compared, only its text is checked"
      }
    }
  }
}

proc check_chip_sdc {mode corner mode_sdc chip_sdc} {
  global database
  set chip_text [read_text $chip_sdc]
  set problems {}
  set first [lindex [split $chip_text \n] 0]
  if {![regexp {^# Generated by (\S+) from (\S+) for the (\S+) corner on (\S+) } $first -> script source found_corner found_database]
      || [file tail $script] ne "chip_sdc.tcl" || $source ne $mode_sdc} {
    lappend problems "its first line does not name chip_sdc.tcl, $mode_sdc, a corner and a database"
  } else {
    if {$found_corner ne $corner} {
      lappend problems "it holds the $found_corner corner's budgets"
    }
    if {$found_database ne $database} {
      lappend problems "it was measured on $found_database, not $database"
    }
  }
  if {[regexp -line {^\s*source\M} $chip_text]} {
    lappend problems "it sources a file"
  }
  foreach word {at_mean_arrival mean_clock_arrival -reference_pin /signoff/} {
    if {[string first $word $chip_text] >= 0} {
      lappend problems "it names $word"
    }
  }

  # A variable of the mode that holds an object query stands in the chip's constraints as the query itself.
  set squeezed [squeeze $chip_text]
  set lost {}
  set helper_variables {}
  set queries {}
  set mode_delays 0
  foreach command [sdc_commands $mode_sdc] {
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\M} $command -> variable]} {
      lappend helper_variables $variable
      continue
    }
    if {[regexp {^set\s+(\w+)\s+(\[(?:get|all)_\w+\M[^;$]*\])$} $command -> variable query]} {
      dict set queries $variable $query
      continue
    }
    if {[regexp {^set_(input|output)_delay\M} $command]} {
      incr mode_delays
    }
    if {$command eq "" || [regexp {^source\M} $command]
        || [regexp {^set_(input|output)_delay\s+\{\*\}\$(\w+)} $command -> - variable] && $variable in $helper_variables} {
      continue
    }
    foreach {variable query} $queries {
      regsub -all "\\\$(?:$variable\\M|\\{$variable\\})" $command [string map {\\ \\\\ & \\&} $query] command
    }
    # A comment is kept line by line, a command whole.
    foreach part [expr {[string index $command 0] eq "#" ? [split $command \n] : [list $command]}] {
      if {[string first [squeeze $part] $squeezed] < 0} {
        lappend lost [string range [squeeze $part] 0 50]
      }
    }
  }
  if {[llength $lost]} {
    lappend problems "it lacks [llength $lost] commands or comments of the mode, first '[lindex $lost 0]'"
  }
  set chip_delays [llength [lsearch -all -regexp [sdc_commands $chip_sdc] {^set_(input|output)_delay\M}]]
  if {$chip_delays < $mode_delays} {
    lappend problems "it has $chip_delays port delays, the mode $mode_delays"
  }
  if {[llength $problems]} {
    fail sdc "$chip_sdc: [join $problems {; }]"
  } else {
    pass sdc "$chip_sdc stands alone for the $corner corner and keeps every other command and comment of $mode_sdc"
  }

  set plain [sdc_plain_problems $chip_sdc]
  if {[llength $plain]} {
    fail sdc "$chip_sdc is not plain SDC: [llength $plain] commands, first at [lindex $plain 0]"
  } else {
    pass sdc "$chip_sdc is plain SDC"
  }
}

proc check_port_slacks {mode corner mode_sdc chip_sdc} {
  global slacks slack_tolerance database
  set runs {}
  foreach {role sdc} [list mode $mode_sdc chip $chip_sdc] {
    set path [dict get $slacks $mode $corner $role]
    set run [read_slacks $path]
    set settings [dict get $run settings]
    set problems {}
    if {[dict get $run constraints] ne [list $sdc [digest $sdc]]} {
      lappend problems "it timed [lindex [dict get $run constraints] 0] as it was then, not the present $sdc"
    }
    if {[dict get $run database] ne $database} {
      lappend problems "it timed [dict get $run database], not $database"
    }
    if {[dict get $settings role] ne $role || [dict get $settings corner] ne $corner} {
      lappend problems "it is the [dict get $settings role] run at [dict get $settings corner]"
    }
    if {$role eq "chip" && ([dict get $settings helper] || [dict get $settings reference_pins])} {
      lappend problems "the helper or a reference pin was in the session"
    }
    if {$role eq "mode" && ![dict get $settings reference_pins]} {
      lappend problems "no port delay had a reference pin, so the helper measured no tree"
    }
    if {![dict size [dict get $run ports]]} {
      lappend problems "it holds no port"
    }
    if {[llength $problems]} {
      fail sdc "$mode $corner slacks $path: [join $problems {; }]"
      return
    }
    dict set runs $role [dict get $run ports]
  }

  set reference [dict get $runs mode]
  set timed [dict get $runs chip]
  if {[lsort [dict keys $reference]] ne [lsort [dict keys $timed]]} {
    fail sdc "$mode $corner: the two runs timed different ports"
    return
  }
  foreach {column check} {0 setup 1 hold} {
    set differing {}
    set worst 0.0
    set worst_port ""
    set compared 0
    dict for {port values} $reference {
      set expected [lindex $values $column]
      set found [lindex [dict get $timed $port] $column]
      if {$expected eq "INF" || $found eq "INF"} {
        if {$expected ne $found} {
          lappend differing $port
          set worst_port $port
          set worst Inf
        }
        continue
      }
      incr compared
      set difference [expr {abs($found - $expected)}]
      if {$difference > $slack_tolerance} {
        lappend differing $port
      }
      if {$difference > $worst} {
        set worst $difference
        set worst_port $port
      }
    }
    set worst_ps Inf
    if {$worst ne "Inf"} {
      set worst_ps [format %.3f [expr {$worst * 1000}]]
    }
    figure sdc_${check}_difference_${mode}_${corner}_ps "$worst_ps at $worst_port, $compared ports"
    if {[llength $differing]} {
      fail sdc "$mode $corner $check slack of [llength $differing] ports differs from the mode constraints' by up to $worst_ps ps ($worst_port)"
    } else {
      pass sdc "$mode $corner $check slack of $compared ports within [expr {$slack_tolerance * 1000}] ps of the mode constraints'"
    }
  }
}

foreach check {check_netlist check_abstract check_models check_gds check_parasitics check_dont_use check_cells check_constraints} {
  if {[catch $check message]} {
    fail check "$check: $message"
    puts stderr $::errorInfo
  }
}
if {$failures} {
  puts "views-check: $failures failures"
  exit 1
}
puts "views-check: every view agrees with the netlist, the die and the mode constraints"
