lassign $argv log_file pending_file
if {$log_file eq "" || $pending_file eq ""} {
  puts "FAIL slack: usage: check_slack.tcl STAGE_LOG PENDING_FILE"
  exit 1
}

# WORST SLACK
set channel [open $log_file]
set worst ""
while {[gets $channel line] >= 0} {
  if {[regexp {^worst slack max (-?[0-9.]+(?:e-?[0-9]+)?)\s*$} $line -> value]} {
    set worst $value
  }
}
close $channel
if {$worst eq ""} {
  puts "FAIL slack: no 'worst slack max' line in $log_file"
  exit 1
}

# PENDING ROWS
set listed 0
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^maracas_wfr:slack(\s|:)} $line]} {
      set listed 1
    }
  }
  close $channel
}

if {$worst >= 0} {
  puts "PASS slack: worst setup slack $worst ns in [file tail $log_file]"
} elseif {$listed} {
  puts "PASS slack: worst setup slack $worst ns, listed in [file tail $pending_file]"
} else {
  puts "FAIL slack: worst setup slack $worst ns in [file tail $log_file], not listed in [file tail $pending_file]"
  exit 1
}
