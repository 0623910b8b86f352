# -hold_repaired_later reports a routed stage's hold without gating it; -repaired_later its setup at the slow
# corner and its hold, for a stage whose misses the ECO stage repairs on the extraction, where check-eco gates them.
lassign $argv log_file pending_file hold_option
if {$log_file eq "" || $pending_file eq "" || $hold_option ni {"" -hold_repaired_later -repaired_later}} {
  puts "FAIL slack: usage: check_slack.tcl STAGE_LOG PENDING_FILE ?-hold_repaired_later|-repaired_later?"
  exit 1
}

# STAGE FIGURES
# A placed stage reports its worst setup slack; the finished and ECO stages report setup and hold, hold in scan
# shift at the fast corner too, and the router's violations.
set channel [open $log_file]
set figures [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^worst slack max (-?[0-9.]+(?:e-?[0-9]+)?)\s*$} $line -> value]} {
    dict set figures setup $value
  }
  if {[regexp {^(?:FINAL|ECO after) setup (-?[0-9.]+) ns at slow,(?: (-?[0-9.]+) ns at fast,)? hold (-?[0-9.]+) ns at slow, (-?[0-9.]+) ns at fast(?:, (-?[0-9.]+) ns in shift at fast)?\s*$} \
      $line -> setup_slow setup_fast hold_slow hold_fast hold_shift]} {
    dict set figures setup_slow $setup_slow
    if {$setup_fast ne ""} {
      dict set figures setup_fast $setup_fast
    }
    dict set figures hold_slow $hold_slow
    dict set figures hold_fast $hold_fast
    if {$hold_shift ne ""} {
      dict set figures hold_shift_fast $hold_shift
    }
  }
  if {[regexp {^(?:FINAL|ECO) router violations ([0-9]+),} $line -> count]} {
    dict set figures router $count
  }
}
close $channel
if {[dict size $figures] == 0} {
  puts "FAIL slack: no 'worst slack max', 'FINAL' or 'ECO' figures in $log_file"
  exit 1
}
if {[dict exists $figures setup_slow] != [dict exists $figures router]} {
  puts "FAIL slack: $log_file has only part of a routed stage's figures"
  exit 1
}

# PENDING ROWS
set listed {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^maracas_wfr:(slack|routing)(\s|:)} $line -> check]} {
      lappend listed $check
    }
    if {[regexp {^placed_slack\s} $line]} {
      lappend listed placed
    }
  }
  close $channel
}

set failed 0
# The placed stage's slack, with ideal clocks, has a row of the project's own; sign-off's rows cover the
# routed stages.
dict for {name value} $figures {
  set check [expr {$name eq "router" ? "routing" : ($name eq "setup" ? "placed" : "slack")}]
  set bad [expr {$name eq "router" ? $value > 0 : $value < 0}]
  if {!$bad} {
    puts "PASS $name: $value in [file tail $log_file]"
  } elseif {($hold_option ne "" && [string match hold_* $name])
            || ($hold_option eq "-repaired_later" && $name eq "setup_slow")} {
    puts "NOTE $name: $value in [file tail $log_file], left to the stage that repairs it on this extraction"
  } elseif {$check in $listed} {
    puts "PASS $name: $value in [file tail $log_file], listed in [file tail $pending_file]"
  } else {
    puts "FAIL $name: $value in [file tail $log_file], not listed in [file tail $pending_file]"
    set failed 1
  }
}
exit $failed
