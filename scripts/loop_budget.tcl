lassign $argv before_log after_log budget
if {$before_log eq "" || $after_log eq "" || ![string is double -strict $budget]} {
  puts "FAIL loop: usage: loop_budget.tcl BEFORE_LOG AFTER_LOG BUDGET_NS"
  exit 1
}

# Figures by corner and kind, from the LOOP lines of each release's sessions.
proc figures {log} {
  set found {}
  foreach file [glob -nocomplain $log] {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[regexp {^LOOP (slow|fast) (setup|hold) (-?[0-9.]+) (\S+)$} $line -> corner kind slack endpoint]} {
        dict set found "$kind $corner" [list $slack $endpoint]
      }
    }
    close $channel
  }
  return $found
}

set before [figures $before_log]
set after [figures $after_log]
set failed 0
foreach key {{setup slow} {setup fast} {hold slow} {hold fast}} {
  if {![dict exists $before $key] || ![dict exists $after $key]} {
    puts "FAIL loop: no $key figure in both releases"
    set failed 1
    continue
  }
  lassign [dict get $before $key] old
  lassign [dict get $after $key] new endpoint
  set line [format "loop %s: %.3f ns before, %.3f ns after (%+.3f), at %s" $key $old $new [expr {$new - $old}] $endpoint]
  if {$new < 0} {
    puts "FAIL $line, negative"
    set failed 1
  } elseif {$key eq "setup slow" && $new < $old - $budget} {
    puts "FAIL $line, more than [format %.3f $budget] ns below release 1.0"
    set failed 1
  } else {
    puts "PASS $line"
  }
}
exit $failed
