# Setup slack of the placed design, with ideal clocks and the clocking plan's SRAM lead: each SRAM's clock pins are
# clocked PLACED_MACRO_LEAD ahead of the ideal clock, the early edge of the window in which the tree puts them
# (specification, Memories). Without the lead the bank reads, whose slack rests on it, read about 0.3 ns short at
# 7.40 ns. Prints the worst slack as the placement stage does, for scripts/check_slack.tcl.
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(PLACED_DATABASE)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
signoff_rc_estimates
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set lead $::env(PLACED_MACRO_LEAD)
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if {[llength $pins] < 11} {
  puts "Error: found [llength $pins] SRAM clock pins, expected 11 or more"
  exit 1
}
puts "PLACED without the lead: worst slack [format %.3f [worst_slack -max]] ns"
set_clock_latency [expr {-$lead}] $pins
puts "PLACED SRAM clock pins: [llength $pins], clocked $lead ns ahead"
report_checks -path_delay max -group_path_count 3 -format end
puts "worst slack max [format %.2f [worst_slack -max]]"
