# Classes of every instance for the power breakdown (scripts/power_breakdown.py), from a routed design.
# POWER_DEF: the design as DEF (with POWER_LEFS, the technology LEF first), or POWER_ODB: an OpenROAD database.
# POWER_CLASSES: the table to write: instance, master, class, unit, domain, gate, level, leaf.
#   class   macro, flop, latch, clock_gate, clock_buffer, hold_buffer, physical or logic
#   domain  clk or clk_lite for flops, latches, clock gates and clock buffers on the tree, else -
#   gate    the clock gate of the core clock that the instance lies behind, or - (the AXI4-Lite gate is the
#           domain's, not a group's)
#   level   stages of buffers and gates from the clk port to the instance's clock pin
#   leaf    the instance that drives the clock pin of a flop, latch or macro

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "power_classes.tcl: $name is not set" }
  return $::env($name)
}

if {[info exists ::env(POWER_ODB)] && $::env(POWER_ODB) ne ""} {
  read_db $::env(POWER_ODB)
} else {
  foreach lef [setting POWER_LEFS] { read_lef $lef }
  read_def [setting POWER_DEF]
}
set block [ord::get_db_block]
set out [open [setting POWER_CLASSES] w]

proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^sg13g2_(s?lgcp)_} $name]} { return clock_gate }
  if {[regexp {^sg13g2_(buf|inv)_} $name]} { return repeater }
  if {[regexp {^sg13g2_(s?df|sdf)} $name]} { return flop }
  if {[regexp {^sg13g2_dl} $name]} { return latch }
  if {[regexp {^sg13g2_(fill|decap|antenna|tie|tap)} $name] || [$master getType] ne "CORE"} { return physical }
  return logic
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(gen_lane\[[0-9]+\]|u_[A-Za-z0-9_]+)} $name -> unit]} { return $unit }
  return -
}

# TREE
# Breadth first from the clk port: buffers and inverters pass the clock on, gates pass it gated.
array set tree {}
set clock_net [[$block findBTerm clk] getNet]
set front [list [list $clock_net clk - 0]]
set lite_gate [$block findInst "u_clock_reset.u_lite_gate.u_cell"]
if {$lite_gate eq "NULL"} { error "power_classes.tcl: the AXI4-Lite gate u_clock_reset.u_lite_gate.u_cell is missing" }
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net domain gate level
    set driver [$net getFirstOutput]
    set leaf [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      switch [kind [$inst getMaster]] {
        repeater {
          set tree($name) [list clock_buffer $domain $gate [expr {$level + 1}] $leaf]
          set o [output_net $inst]
          if {$o ne "NULL"} { lappend next [list $o $domain $gate [expr {$level + 1}]] }
        }
        clock_gate {
          if {[[$iterm getMTerm] getName] ne "CLK"} continue
          set tree($name) [list clock_gate $domain $gate [expr {$level + 1}] $leaf]
          set o [output_net $inst]
          if {$o eq "NULL"} continue
          if {$inst eq $lite_gate} {
            lappend next [list $o clk_lite $gate [expr {$level + 1}]]
          } else {
            lappend next [list $o $domain $name [expr {$level + 1}]]
          }
        }
        flop - latch - macro {
          set tree($name) [list [kind [$inst getMaster]] $domain $gate $level $leaf]
        }
        default {
          puts "NOTE clock reaches [$iterm getMTerm] of $name ([[$inst getMaster] getName])"
        }
      }
    }
  }
  set front $next
}

puts $out "instance\tmaster\tclass\tunit\tdomain\tgate\tlevel\tleaf"
set counts {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set kind [kind [$inst getMaster]]
  if {[info exists tree([$inst getName])]} {
    lassign $tree([$inst getName]) class domain gate level leaf
  } else {
    set domain -; set gate -; set level -; set leaf -
    switch $kind {
      repeater { set class [expr {[regexp {^hold[0-9]+$} $name] ? "hold_buffer" : "logic"}] }
      flop - latch - clock_gate {
        puts "NOTE $name ($master) is not reached from clk"
        set class $kind
      }
      default { set class $kind }
    }
  }
  dict incr counts $class
  puts $out [join [list $name $master $class [unit_of $name] $domain [string map {\\ {}} $gate] $level \
    [string map {\\ {}} $leaf]] \t]
}
close $out
dict for {class count} $counts { puts "CLASS $class $count" }
puts "power_classes: done"
