source [file join [file dirname [info script]] views_corner.tcl]

# PORT DELAYS
# Every input and output delay of the constraints is recorded as given, reference pin included, in the order
# of the file.
set port_delays {}
rename ::set_input_delay ::views_set_input_delay
rename ::set_output_delay ::views_set_output_delay
proc ::set_input_delay {args} {
  lappend ::port_delays [list set_input_delay $args]
  uplevel 1 [list ::views_set_input_delay {*}$args]
}
proc ::set_output_delay {args} {
  lappend ::port_delays [list set_output_delay $args]
  uplevel 1 [list ::views_set_output_delay {*}$args]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# MEASURES
# Early and late arrival (ns) of a clock's rising edge at a pin.
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\([regsub -all {\W} $clock {\\&}] \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Without a reference pin a port delay counts from the clock's edge plus its insertion up to the pin that
# defines it: nothing for the core clock, and the master's arrival there for a generated clock.
proc insertion {clock} {
  set object [get_clocks $clock]
  if {![$object is_generated]} {
    return {0.0 0.0}
  }
  set sources [get_property $object sources]
  if {[llength $sources] != 1} {
    error "generated clock $clock has [llength $sources] source pins, expected one"
  }
  rise_arrival [lindex $sources 0] $clock
}

# Common clock path credit (ns) of an output port, which the timer gives only where the output delay has a
# reference pin. It is negative for hold. Where several registers launch into the port, each path has its own
# credit and a single number cannot keep them all: the credit is the one that keeps the port's worst slack,
# the worst slack with each path's credit less the worst slack without any (on release 1.5's first layout,
# s_axis_rec_tready from u_ingest.ready and from the core reset synchronizer differed by 4.3 ps).
proc credit {port clock side} {
  set with ""
  set without ""
  foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
    if {![$end is_output_delay] || [get_name [$end target_clk]] ne $clock} {
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    set crpr [sta::time_sta_ui [$end crpr]]
    set bare [expr {$side eq "max" ? $slack - $crpr : $slack + $crpr}]
    if {$with eq "" || $slack < $with} {
      set with $slack
    }
    if {$without eq "" || $bare < $without} {
      set without $bare
    }
  }
  if {$with eq ""} {
    return 0.0
  }
  expr {$side eq "max" ? $with - $without : $without - $with}
}

# BUDGETS
# A budget against a reference pin becomes a number against the clock: an input delay gains the reference
# register's arrival (late for setup, early for hold) less the clock's insertion, and an output delay loses
# the other arrival, the insertion and the credit of its port. The timer adds a generated clock's insertion from
# the other side than the path it times (the early insertion to a late launch and the late one to an early
# capture), so each budget takes off that one. The check times both files and compares the port slacks.
set output [open $::env(VIEWS_BUDGETS).partial w]
puts $output [list corner $corner]
puts $output [list constraints $::env(VIEWS_SDC)]
puts $output [list database $::env(VIEWS_DATABASE)]
puts $output [list parasitics $::env(VIEWS_SPEF)]
set index 0
set references {}
foreach entry $port_delays {
  lassign $entry command arguments
  incr index
  set reference ""
  set clock ""
  set sides {}
  set positional {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -- $word {
      -reference_pin { set reference [lindex $arguments [incr at]] }
      -clock { set clock [lindex $arguments [incr at]] }
      -max { lappend sides max }
      -min { lappend sides min }
      -rise - -fall - -clock_fall - -add_delay - -source_latency_included - -network_latency_included {
        if {$reference ne "" || [lsearch -exact [lrange $arguments $at+1 end] -reference_pin] >= 0} {
          error "$command $word with a reference pin is not rewritten"
        }
      }
      default { lappend positional $word }
    }
  }
  if {$reference eq ""} {
    puts $output [list kept $index $command]
    continue
  }
  if {[llength $sides] != 1 || [llength $positional] != 2} {
    error "$command $index: expected one of -max and -min, a delay and the ports"
  }
  lassign $positional budget ports
  set side [lindex $sides 0]
  set clock [get_name [get_clocks $clock]]
  set pin [get_full_name $reference]
  lassign [rise_arrival $reference $clock] early late
  lassign [insertion $clock] insertion_early insertion_late
  dict set references $clock [list $pin $early $late $insertion_early $insertion_late]

  set values {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$command eq "set_input_delay"} {
      set value [expr {$side eq "max" ? $budget + $late - $insertion_early : $budget + $early - $insertion_late}]
    } else {
      set value [expr {$side eq "max" ? $budget - ($early - $insertion_late) : $budget - ($late - $insertion_early)}]
      set value [expr {$value - [credit $port $clock $side]}]
    }
    lappend values $name [format %.4f $value]
  }
  puts $output [list delay $index $command $clock $side $values]
}
dict for {clock measure} $references {
  puts $output [list reference $clock {*}$measure]
}
close $output
file rename -force $::env(VIEWS_BUDGETS).partial $::env(VIEWS_BUDGETS)
puts "views_budgets: [llength $port_delays] port delays of $::env(VIEWS_SDC) at $corner, [dict size $references] reference clocks"
