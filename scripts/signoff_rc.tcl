# Extraction of a routed DEF as sign-off extracts it: OpenROAD's extractor with the kit's rules and the
# technology LEF's cut resistances, the capacitance factor of a corner written into the SPEF's unit (none for
# RC_FACTOR 1). The layout tool's own extractor reads the clock trunks' nets with about 18% more capacitance
# than sign-off's (run record Release 1.3 correlation), which moves SRAM clock offsets by up to 35 ps.
# Inputs in the environment: RC_LEFS (technology LEF first), RC_DEF, RC_RULES, RC_SPEF, RC_FACTOR.
foreach name {RC_LEFS RC_DEF RC_RULES RC_SPEF RC_FACTOR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
set tech_lef [lindex $::env(RC_LEFS) 0]
foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

# Cut resistances as the technology LEF states them.
set channel [open $tech_lef]
set layer ""
set cut 0
set cuts 0
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    incr cuts
  } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
    set layer ""
  }
}
close $channel
if {!$cuts} {
  puts "Error: no cut resistance in $tech_lef"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
if {$::env(RC_FACTOR) == 1} {
  write_spef $::env(RC_SPEF)
  puts "SIGNOFF RC $cuts cut layers, nominal, written $::env(RC_SPEF)"
  exit 0
}
set nominal $::env(RC_SPEF).nominal
write_spef $nominal

set in [open $nominal]
set out [open $::env(RC_SPEF) w]
set done 0
while {[gets $in line] >= 0} {
  if {$line eq "*C_UNIT 1 PF"} {
    set line [format "*C_UNIT %.4f PF" $::env(RC_FACTOR)]
    set done 1
  }
  puts $out $line
  if {$done} {
    fcopy $in $out
    break
  }
}
close $in
close $out
file delete $nominal
if {!$done} {
  puts "Error: $nominal has no capacitance unit of 1 PF"
  exit 1
}
puts "SIGNOFF RC $cuts cut layers, factor $::env(RC_FACTOR), written $::env(RC_SPEF)"
