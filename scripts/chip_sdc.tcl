proc usage {} {
  puts stderr "usage: tclsh chip_sdc.tcl -constraints MODE.sdc -budgets CORNER FILE ... -out CHIP.sdc"
  exit 2
}

# SETTINGS
set constraints ""
set out ""
set budget_files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set option [lindex $argv $index]
  switch -- $option {
    -constraints - -out {
      set [string range $option 1 end] [lindex $argv [incr index]]
    }
    -budgets {
      dict set budget_files [lindex $argv [incr index]] [lindex $argv [incr index]]
    }
    default {
      usage
    }
  }
}
if {$constraints eq "" || $out eq "" || ![dict size $budget_files]} {
  usage
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# MEASURED BUDGETS
# Per corner: delays {index {command clock side {port value ...}}}, kept {index command} and
# references {clock {pin early late insertion_early insertion_late}}.
set corners [dict keys $budget_files]
set budgets {}
set database ""
dict for {corner path} $budget_files {
  set entry [dict create delays {} kept {} references {} parasitics ""]
  foreach line [split [read_text $path] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    switch -- [lindex $line 0] {
      corner {
        if {[lindex $line 1] ne $corner} {
          error "$path holds corner [lindex $line 1], expected $corner"
        }
      }
      constraints {
        if {[lindex $line 1] ne $constraints} {
          error "$path was measured with [lindex $line 1], expected $constraints"
        }
      }
      database {
        if {$database ne "" && [lindex $line 1] ne $database} {
          error "$path was measured on [lindex $line 1], the other corners on $database"
        }
        set database [lindex $line 1]
      }
      parasitics { dict set entry parasitics [lindex $line 1] }
      delay { dict set entry delays [lindex $line 1] [lrange $line 2 end] }
      kept { dict set entry kept [lindex $line 1] [lindex $line 2] }
      reference { dict set entry references [lindex $line 1] [lrange $line 2 end] }
      default { error "$path: unknown line [string range $line 0 40]" }
    }
  }
  dict set budgets $corner $entry
}

# COMMANDS
# The constraints as whole commands, each with its kind: blank, comment, helper (dropped), budget (rewritten
# for each corner) or plain (kept as written).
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
set delay_index 0
set kinds {}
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
  } elseif {$word in {set_input_delay set_output_delay}} {
    incr delay_index
    set kind [list kept $delay_index]
    if {[regexp {\{\*\}\$(\w+)} $text -> variable] && [dict exists $helper_variables $variable]} {
      set kind [list budget $delay_index]
    }
  } else {
    set kind plain
  }
  if {[lindex $kind 0] in {plain kept}} {
    foreach variable [dict keys $helper_variables] {
      if {[regexp [string map [list VARIABLE $variable] {\$\{?VARIABLE\M}] $text]} {
        error "$constraints uses $variable outside a port delay: $text"
      }
    }
  }
  lappend kinds $kind
}

dict for {corner entry} $budgets {
  set measured [lsort -integer [concat [dict keys [dict get $entry delays]] [dict keys [dict get $entry kept]]]]
  if {[llength $measured] != $delay_index || ($delay_index && [lindex $measured end] != $delay_index)} {
    error "$corner budgets hold [llength $measured] port delays, $constraints has $delay_index"
  }
}

# The budget commands and the comments and commands among them are written once for each corner. The span
# takes in the comments right above its first budget command.
set budget_at [lsearch -all -index 0 $kinds budget]
if {![llength $budget_at]} {
  error "$constraints has no port budget against the mean clock arrival"
}
set first [lindex $budget_at 0]
set last [lindex $budget_at end]
while {$first > 0 && [lindex $kinds $first-1] eq "comment"} {
  incr first -1
}

# REWRITING
proc rewrite {command corner index} {
  global budgets constraints
  if {![dict exists $budgets $corner delays $index]} {
    error "$corner budget $index has no reference pin, so the helper measured no clock tree"
  }
  lassign [dict get $budgets $corner delays $index] name clock side values
  if {![regexp {^\s*(set_(?:input|output)_delay)\s+\{\*\}\$\w+\s+-(max|min)\s+(\S+)\s+(.+)$} $command -> found found_side budget objects]} {
    error "$constraints: port delay $index is not written as '{*}\$VARIABLE -max|-min DELAY PORTS': $command"
  }
  if {$found ne $name || $found_side ne $side} {
    error "$corner budget $index is $name -$side, $constraints has $found -$found_side"
  }
  set groups {}
  foreach {port value} $values {
    if {[regexp {[\s{}\\"]} $port]} {
      error "port $port can't be named in braces"
    }
    dict lappend groups $value $port
  }
  if {[dict size $groups] == 1} {
    return [list "$name -clock $clock -$side [dict keys $groups] [string trim $objects]"]
  }
  set lines {}
  dict for {value ports} $groups {
    set ports [lsort -dictionary $ports]
    set head "$name -clock $clock -$side $value \[get_ports \{"
    set line $head
    set width [string length $head]
    foreach port $ports {
      if {$width + [string length $port] > 108 && $line ne $head} {
        append line \n "    "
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

proc indent {text prefix} {
  join [lmap line [split $text \n] { expr {$line eq "" ? "" : "$prefix$line"} }] \n
}

# CHIP CONSTRAINTS
set name [file tail $out]
set parasitics [join [lmap corner $corners { format "%s (%s)" [dict get $budgets $corner parasitics] $corner }] ", "]
set lines [list "# Generated by [info script] from $constraints on $database with parasitics $parasitics"]

for {set at 0} {$at < $first} {incr at} {
  if {[lindex $kinds $at] ne "helper"} {
    lappend lines [lindex $commands $at]
  }
}

lappend lines \
  "" \
  "# The budgets count from the clock arrival at the register nearest the block's mean, measured on the routed" \
  "# design in a timing session of each corner alone. An output delay also gives up the clock path that its" \
  "# register shares with that one, which a timer credits only against a reference pin. A generated clock's" \
  "# budgets leave out its master's arrival at its source pin, which the timer adds itself." \
  "#" \
  [string trimright [format "# %-6s %-9s %17s %17s" "" "" "register (ns)" "source (ns)"]] \
  [format "# %-6s %-9s %8s %8s %8s %8s  %s" corner clock early late early late register]
foreach corner $corners {
  dict for {clock measure} [dict get $budgets $corner references] {
    lassign $measure pin early late insertion_early insertion_late
    lappend lines [format "# %-6s %-9s %8.4f %8.4f %8.4f %8.4f  %s" $corner $clock $early $late \
      $insertion_early $insertion_late $pin]
  }
}
lappend lines \
  "" \
  "if \{!\[info exists ::sdc_corner\] || \$::sdc_corner ni \{$corners\}\} \{" \
  "  error \"$name: set ::sdc_corner to one of $corners before reading it\"" \
  "\}" \
  "switch -- \$::sdc_corner \{"
foreach corner $corners {
  lappend lines "  $corner \{"
  for {set at $first} {$at <= $last} {incr at} {
    lassign [lindex $kinds $at] kind index
    set command [lindex $commands $at]
    switch -- $kind {
      helper { continue }
      blank { lappend lines "" }
      budget {
        foreach line [rewrite $command $corner $index] {
          lappend lines [indent $line "    "]
        }
      }
      default { lappend lines [indent [string trim $command \n] "    "] }
    }
  }
  lappend lines "  \}"
}
lappend lines "\}"

for {set at [expr {$last + 1}]} {$at < [llength $commands]} {incr at} {
  if {[lindex $kinds $at] ne "helper"} {
    lappend lines [lindex $commands $at]
  }
}

# Runs of blank lines left by the helper's commands become one.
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
puts "chip_sdc: $out from $constraints, [llength $budget_at] budgets at [join $corners {, }]"
