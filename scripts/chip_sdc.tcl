proc usage {} {
  puts stderr "usage: tclsh chip_sdc.tcl -constraints MODE.sdc -corner CORNER -budgets FILE -out CHIP.sdc"
  exit 2
}

# SETTINGS
set constraints ""
set corner ""
set budgets ""
set out ""
for {set index 0} {$index < [llength $argv]} {incr index} {
  set option [lindex $argv $index]
  switch -- $option {
    -constraints - -corner - -budgets - -out {
      set [string range $option 1 end] [lindex $argv [incr index]]
    }
    default {
      usage
    }
  }
}
if {$constraints eq "" || $corner eq "" || $budgets eq "" || $out eq ""} {
  usage
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# MEASURED BUDGETS
# delays {index {command clock side {port value ...}}}, kept {index command} and
# references {clock {pin early late insertion_early insertion_late}}
set delays {}
set kept {}
set references {}
set measured_corner ""
set database ""
set parasitics ""
foreach line [split [read_text $budgets] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    corner { set measured_corner [lindex $line 1] }
    constraints {
      if {[lindex $line 1] ne $constraints} {
        error "$budgets was measured with [lindex $line 1], expected $constraints"
      }
    }
    database { set database [lindex $line 1] }
    parasitics { set parasitics [lindex $line 1] }
    delay { dict set delays [lindex $line 1] [lrange $line 2 end] }
    kept { dict set kept [lindex $line 1] [lindex $line 2] }
    reference { dict set references [lindex $line 1] [lrange $line 2 end] }
    default { error "$budgets: unknown line [string range $line 0 40]" }
  }
}
if {$measured_corner ne $corner} {
  error "$budgets holds corner '$measured_corner', expected $corner"
}
if {$database eq "" || $parasitics eq ""} {
  error "$budgets names no database or parasitics"
}

# COMMANDS
# The constraints as whole commands, each with its kind: blank, comment, helper and variable (both dropped),
# budget (rewritten as numbers) or plain (kept as written).
set commands {}
set command ""
foreach line [split [string trimright [read_text $constraints] \n] \n] {
  append command $line
  if {![info complete $command] || [string index $line end] eq "\\"} {
    append command \n
    continue
  }
  lappend commands $command
  set command ""
}
if {$command ne ""} {
  error "$constraints ends inside a command"
}

set helper_variables {}
set queries {}
set delay_index 0
set kinds {}
set texts {}
foreach command $commands {
  set text [string trim $command]
  set word [lindex [regexp -inline {^\S+} $text] 0]
  if {$text eq ""} {
    set kind blank
  } elseif {[string index $text 0] eq "#"} {
    set kind comment
  } elseif {$word eq "source"} {
    if {![regexp {/signoff/sdc\.tcl$} $text]} {
      error "$constraints sources another file: $text"
    }
    set kind helper
  } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> variable clock]} {
    dict set helper_variables $variable $clock
    set kind helper
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
    error "$constraints uses the helper in a way that is not rewritten: $text"
  } elseif {[regexp {^set\s+(\w+)\s+(\[(?:get|all)_\w+\M[^;$]*\])$} $text -> variable query]} {
    dict set queries $variable $query
    set kind variable
  } elseif {$word in {set_input_delay set_output_delay}} {
    incr delay_index
    set kind [list kept $delay_index]
    if {[regexp {\{\*\}\$(\w+)} $text -> variable] && [dict exists $helper_variables $variable]} {
      set kind [list budget $delay_index]
    }
  } else {
    set kind plain
  }
  # A variable that holds an object query is replaced by the query itself.
  if {[lindex $kind 0] in {budget kept plain}} {
    foreach {variable query} $queries {
      regsub -all "\\\$(?:$variable\\M|\\{$variable\\})" $text [string map {\\ \\\\ & \\&} $query] text
    }
    set rest [expr {[lindex $kind 0] eq "budget" ? [regsub {\{\*\}\$\w+} $text ""] : $text}]
    if {[regexp {\$\{?(\w+)} $rest -> variable]} {
      error "$constraints uses \$$variable, which is neither the helper's arrival nor an object query: $text"
    }
  }
  lappend kinds $kind
  lappend texts $text
}

set measured [lsort -integer [concat [dict keys $delays] [dict keys $kept]]]
if {[llength $measured] != $delay_index || ($delay_index && [lindex $measured end] != $delay_index)} {
  error "$budgets holds [llength $measured] port delays, $constraints has $delay_index"
}
set budget_at [lsearch -all -index 0 $kinds budget]
if {![llength $budget_at]} {
  error "$constraints has no port budget against the mean clock arrival"
}

# The note on the budgets goes above the comments right over the first budget command.
set first [lindex $budget_at 0]
while {$first > 0 && [lindex $kinds $first-1] eq "comment"} {
  incr first -1
}

# REWRITING
# Every line break of a command is a continuation, so that a reader that joins lines first parses it as Tcl does.
proc continued {text} {
  set lines [split [string trimright $text] \n]
  set last [expr {[llength $lines] - 1}]
  for {set at 0} {$at < $last} {incr at} {
    set line [string trimright [lindex $lines $at]]
    if {[string index $line end] ne "\\"} {
      append line " \\"
    }
    lset lines $at $line
  }
  join $lines \n
}

proc rewrite {command index} {
  global delays constraints corner
  if {![dict exists $delays $index]} {
    error "$corner budget $index has no reference pin, so the helper measured no clock tree"
  }
  lassign [dict get $delays $index] name clock side values
  if {![regexp {^\s*(set_(?:input|output)_delay)\s+\{\*\}\$\w+\s+-(max|min)\s+(\S+)\s+(.+)$} $command -> found found_side budget objects]} {
    error "$constraints: port delay $index is not written as '{*}\$VARIABLE -max|-min DELAY PORTS': $command"
  }
  if {$found ne $name || $found_side ne $side} {
    error "$corner budget $index is $name -$side, $constraints has $found -$found_side"
  }
  set groups {}
  foreach {port value} $values {
    if {[regexp {[\s{}\\"$]} $port]} {
      error "port $port can't be named in braces"
    }
    dict lappend groups $value $port
  }
  if {[dict size $groups] == 1} {
    return [list [continued "$name -clock $clock -$side [dict keys $groups] [string trim $objects]"]]
  }
  set lines {}
  dict for {value ports} $groups {
    set ports [lsort -dictionary $ports]
    set head "$name -clock $clock -$side $value \[get_ports \{"
    set line $head
    set width [string length $head]
    foreach port $ports {
      if {$width + [string length $port] > 108 && $line ne $head} {
        append line " \\\n    "
        set width 4
      } elseif {$line ne $head} {
        append line " "
        incr width
      }
      append line $port
      incr width [string length $port]
    }
    lappend lines "$line\}\]"
  }
  return $lines
}

# CHIP CONSTRAINTS
set lines [list "# Generated by [info script] from $constraints for the $corner corner on $database with parasitics $parasitics"]
for {set at 0} {$at < [llength $commands]} {incr at} {
  if {$at == $first} {
    lappend lines \
      "" \
      "# The budgets count from the clock arrival at the register nearest the block's mean, measured on the routed" \
      "# design in a timing session of the $corner corner alone. An output delay also gives up the clock path that" \
      "# its register shares with that one, which a timer credits only against a reference pin. A generated clock's" \
      "# budgets leave out its master's arrival at its source pin, which the timer adds itself." \
      "#" \
      [string trimright [format "# %-9s %17s %17s" "" "register (ns)" "source (ns)"]] \
      [format "# %-9s %8s %8s %8s %8s  %s" clock early late early late register]
    dict for {clock measure} $references {
      lassign $measure pin early late insertion_early insertion_late
      lappend lines [format "# %-9s %8.4f %8.4f %8.4f %8.4f  %s" $clock $early $late $insertion_early $insertion_late $pin]
    }
    lappend lines ""
  }
  lassign [lindex $kinds $at] kind index
  set text [lindex $texts $at]
  switch -- $kind {
    helper - variable { continue }
    blank { lappend lines "" }
    comment { lappend lines [lindex $commands $at] }
    budget { lappend lines {*}[rewrite $text $index] }
    default { lappend lines [continued $text] }
  }
}

# Runs of blank lines left by the dropped commands become one.
set text ""
set blank 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    if {!$blank} {
      append text \n
    }
    set blank 1
    continue
  }
  set blank 0
  append text $line \n
}

set channel [open $out.partial w]
puts -nonewline $channel $text
close $channel
file rename -force $out.partial $out
puts "chip_sdc: $out from $constraints, [llength $budget_at] budgets at the $corner corner"
