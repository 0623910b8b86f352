proc usage {} {
  puts stderr "usage: tclsh views_check.tcl -top NAME -def DEF -netlist V -lef LEF -liberty CORNER LIB ... \[-free_layer LAYER\]"
  exit 2
}

# SETTINGS
set top ""
set def ""
set netlist ""
set lef ""
set models {}
set free_layers {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set option [lindex $argv $index]
  switch -- $option {
    -top - -def - -netlist - -lef {
      set [string range $option 1 end] [lindex $argv [incr index]]
    }
    -liberty {
      dict set models [lindex $argv [incr index]] [lindex $argv [incr index]]
    }
    -free_layer {
      lappend free_layers [lindex $argv [incr index]]
    }
    default {
      usage
    }
  }
}
if {$top eq "" || $def eq "" || $netlist eq "" || $lef eq "" || ![dict exists $models slow] || ![dict exists $models fast]} {
  usage
}

# Clock-to-output is compared at this clock slew (ns) and load (pF), the load that the constraints give an output.
set compare_slew 0.0
set compare_load 0.020
set clock clk
set record_prefix s_axis_rec_
set flush_valid m_axis_flush_tvalid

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

# CHECKS
proc check_views {} {
  global top def netlist lef models free_layers clock record_prefix flush_valid compare_slew compare_load

  set ports [netlist_ports $netlist $top]
  figure ports "[dict size $ports] bits in $netlist"
  set records [lmap bit [dict keys $ports] {
    if {[string match $record_prefix* $bit] && [dict get $ports $bit] eq "input"} { set bit } else continue
  }]
  if {![llength $records]} {
    fail ports "the netlist has no record stream input ($record_prefix*)"
  }
  if {![dict exists $ports $flush_valid]} {
    fail ports "the netlist has no $flush_valid"
  }

  # ABSTRACT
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

  # TIMING MODELS
  set delays {}
  dict for {corner path} $models {
    set tree [liberty_tree $path]
    set libraries [groups $tree library]
    if {[llength $libraries] != 1} {
      fail model "$corner: $path holds [llength $libraries] libraries, expected one"
      continue
    }
    set library [lindex $libraries 0]
    set cells [groups [lindex $library 3] cell]
    if {[llength $cells] != 1 || [lindex $cells 0 2 0] ne $top} {
      fail model "$corner: $path holds cells [lmap cell $cells { lindex $cell 2 0 }], expected $top alone"
      continue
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
        fail pins "$corner model lacks $bit"
        incr missing
      } elseif {[lindex [dict get $pins $bit] 0] ne $direction} {
        fail pins "$corner model has $bit as [lindex [dict get $pins $bit] 0], the netlist's port is $direction"
        incr missing
      }
    }
    foreach bit [dict keys $pins] {
      if {![dict exists $ports $bit]} {
        fail pins "$corner model pin $bit is no port of the netlist"
        incr missing
      }
    }
    if {!$missing} {
      pass pins "$corner model has every port with its direction"
    }

    set unchecked [lmap bit $records {
      if {[dict exists $pins $bit] && [llength [arcs [lindex [dict get $pins $bit] 1] $clock setup_rising]]} continue
      set bit
    }]
    figure setup_arcs_$corner "[expr {[llength $records] - [llength $unchecked]}] of [llength $records] record stream inputs"
    if {[llength $unchecked]} {
      fail setup "$corner model has no setup arc from $clock at [lrange $unchecked 0 4][expr {[llength $unchecked] > 5 ? " ..." : ""}]"
    } else {
      pass setup "$corner model checks every record stream input against $clock"
    }

    set launches {}
    if {[dict exists $pins $flush_valid]} {
      set launches [arcs [lindex [dict get $pins $flush_valid] 1] $clock rising_edge]
    }
    if {![llength $launches]} {
      fail output "$corner model has no clock-to-output arc from $clock to $flush_valid"
      continue
    }
    # Early and late delays stand in separate groups, so the late one is the largest of them all.
    set late ""
    foreach launch $launches {
      foreach table [concat [groups [lindex $launch 3] cell_rise] [groups [lindex $launch 3] cell_fall]] {
        set value [table_value $templates $table $compare_slew $compare_load]
        if {$late eq "" || $value > $late} {
          set late $value
        }
      }
    }
    if {$late eq ""} {
      fail output "$corner model's clock-to-output arcs of $flush_valid have no delay table"
      continue
    }
    dict set delays $corner $late
    figure clock_to_output_${corner}_ns [format "%.3f at %.3f ns clock slew and %.3f pF" $late $compare_slew $compare_load]
    if {![dict exists $pins $clock]} {
      continue
    }
    foreach arc [arcs [lindex [dict get $pins $clock] 1] $clock minimum_period] {
      figure minimum_period_${corner}_ns [lindex [complex_values [lindex [groups [lindex $arc 3] rise_constraint] 0 3] values] 0 0]
    }
  }

  if {[dict exists $delays slow] && [dict exists $delays fast]} {
    if {[dict get $delays fast] < [dict get $delays slow]} {
      pass output [format "fast clock-to-output of %s %.3f ns is below the slow %.3f ns" $flush_valid \
        [dict get $delays fast] [dict get $delays slow]]
    } else {
      fail output [format "fast clock-to-output of %s %.3f ns is not below the slow %.3f ns" $flush_valid \
        [dict get $delays fast] [dict get $delays slow]]
    }
  }
}

if {[catch check_views message]} {
  fail check $message
  puts stderr $::errorInfo
}
if {$failures} {
  puts "views-check: $failures failures"
  exit 1
}
puts "views-check: every view agrees with the netlist and the die"
