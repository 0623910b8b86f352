source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $::env(ECO_START)
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain {object} {
  string map {\\ {}} [$object getName]
}

# Registers by their RTL name, without the cell suffix that synthesis appends.
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
    dict set registers [regsub {\$_[A-Z_]+_$} [plain $inst] {}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  dict get $::registers $name
}

proc output_iterm {inst} {
  foreach pin {Q X Y} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return [$inst findITerm $pin]
    }
  }
  error "[plain $inst] has no output"
}

proc output_net {inst} {
  [output_iterm $inst] getNet
}

proc loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# Location of an instance or pin in microns.
proc point {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc centre {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / $count}] \
       [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / $count}]
}

proc input_net {inst pin} {
  [$inst findITerm $pin] getNet
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driver"
  }
  $driver getInst
}

# The net that a port drives, after its input buffer if it has one.
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set inputs [loads $net]
  if {[llength $inputs] == 1 && [is_repeater [[lindex $inputs 0] getInst]]
      && [regexp {^sg13g2_buf_} [[[[lindex $inputs 0] getInst] getMaster] getName]]} {
    return [output_net [[lindex $inputs 0] getInst]]
  }
  return $net
}

# The root of a clock net: the first net above it whose driver is no buffer of the tree.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The input pin that a tie-high cell drives through buffers and inverter pairs, or NULL.
proc tied_high {net} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq "sg13g2_tiehi"} {
      return [expr {$inversions % 2 == 0}]
    }
    if {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_buf_} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# TIMING OF THE LOOP AND THE NEW PATHS
# The loop of each bank ends at its write register: compare, bypass mux and saturating add lie on every path
# into it.
proc pins_of {instances pin} {
  lmap inst $instances { get_pins "[$inst getName]/$pin" }
}

set loop_pins {}
dict for {name inst} $registers {
  if {[regexp {^u_hist\.gen_bank\[[0-7]\]\.u_bank\.write_data\[[0-9]+\]$} $name]} {
    lappend loop_pins [get_pins "[$inst getName]/D"]
  }
}
if {[llength $loop_pins] != 256} {
  error "expected 256 write register bits in the banks, found [llength $loop_pins]"
}

proc worst {kind scene pins} {
  set path [lindex [find_timing_paths -to $pins -path_delay $kind -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} {
    error "no timed path to the [llength $pins] pins at $scene"
  }
  get_property $path slack
}

proc report_loop {stage} {
  puts [format "%s loop setup %.3f ns at slow, %.3f ns at fast, hold %.3f ns at slow, %.3f ns at fast" $stage \
    [worst max slow $::loop_pins] [worst max fast $::loop_pins] [worst min slow $::loop_pins] [worst min fast $::loop_pins]]
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_loop "ECO before"
set setup_before [worst_slack -max -scene slow]
puts [format "ECO before setup %.3f ns at slow, hold %.3f ns at slow, %.3f ns at fast" $setup_before \
  [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

# START
# Every cell that the start holds is kept, with its place and size, and locked while the new cells are
# legalized. Fillers make room for the new cells and are placed again at the end.
set start_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} {
    dict set start_cells $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
}
remove_fillers
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set start_nets [$block getNets]

# EDIT HELPERS
set added {}
set touched {}
set targets {}

proc touch {net} {
  dict set ::touched $net 1
}

proc add_net {name} {
  set net [odb::dbNet_create $::block [odb_name $name]]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  touch $net
  return $net
}

# A new cell with its connections, as pin and net pairs, and the point in microns where it is wanted.
proc add_cell {master name connections target} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell [odb_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  dict set ::targets $inst $target
  return $inst
}

# A new register as synthesis names it, with its output net named after it.
proc add_register {name data target} {
  set output [add_net $name]
  set inst [add_cell sg13g2_dfrbpq_1 "$name\$_DFF_P_" [list D $data Q $output] $target]
  return $inst
}

# BANK EVENTS
# Each count's add enable is a NAND of its beat's row bit and the compare, which is high while the count is
# below 65,535. The event of a count is its row bit with the compare low: it loads the compare with one pin, at
# the stronger of the two drivers of the add enable, and leaves the bypass mux alone. The two counts' events
# are ORed and registered beside the bank.
proc count_compare {bank count} {
  set mask [register "u_hist.gen_bank\[$bank\].u_bank.mask_3\[$count\]"]
  set gates {}
  foreach iterm [loads [output_net $mask]] {
    if {[regexp {^sg13g2_nand2_} [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  if {[llength $gates] != 1} {
    error "bank $bank count $count: expected one NAND2 on the row bit, found [llength $gates]"
  }
  set gate [lindex $gates 0]
  set compare {}
  foreach pin {A B} {
    if {[input_net $gate $pin] ne [output_net $mask]} {
      lappend compare [input_net $gate $pin]
    }
  }
  if {[llength $compare] != 1} {
    error "bank $bank count $count: the add enable has no compare input"
  }
  list [output_net $mask] [lindex $compare 0] [point [driver_of [lindex $compare 0]]]
}

set bank_events {}
for {set bank 0} {$bank < 8} {incr bank} {
  set prefix "u_hist.gen_bank\[$bank\].u_bank"
  set events {}
  set points {}
  foreach count {0 1} {
    lassign [count_compare $bank $count] mask compare at
    set event [add_net "eco_saturated_${bank}_$count"]
    add_cell sg13g2_nor2b_1 "eco_saturated_gate_${bank}_$count" [list A $compare B_N $mask Y $event] $at
    lappend events $event
    lappend points $at
  }
  set at [centre $points]
  set either [add_net "eco_saturated_$bank"]
  add_cell sg13g2_or2_1 "eco_saturated_gate_$bank" [list A [lindex $events 0] B [lindex $events 1] X $either] $at
  set flop [add_register "$prefix.saturated" $either $at]
  dict set bank_events $bank [list $flop $at [register "$prefix.mask_3\[0\]"]]
}

# EVENT TREE
# The banks sit east and the registers north, so the events meet in two registered stages: one OR of four
# banks beside each half of the array, and one OR of both halves on the way north.
set status_flop [register "u_regs.pending\[5\]"]
set halves {}
foreach half {0 1} {
  set banks [lrange {0 1 2 3 4 5 6 7} [expr {4 * $half}] [expr {4 * $half + 3}]]
  set at [centre [lmap bank $banks { lindex [dict get $bank_events $bank] 1 }]]
  set inputs [lmap bank $banks { output_net [lindex [dict get $bank_events $bank] 0] }]
  set any [add_net "eco_saturated_half_$half"]
  add_cell sg13g2_or4_2 "eco_saturated_half_gate_$half" \
    [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3] X $any] $at
  lappend halves [add_register "u_hist.saturated_half\[$half\]" $any $at] $at
}
lassign $halves half_low at_low half_high at_high
set at_halves [centre [list $at_low $at_high]]
set at_tree [centre [list $at_halves [point $status_flop]]]
set both [add_net "eco_saturated_both"]
add_cell sg13g2_or2_1 "eco_saturated_both_gate" [list A [output_net $half_low] B [output_net $half_high] X $both] $at_tree
set tree_flop [add_register "u_hist.saturated" $both $at_tree]

# PENDING AND STICKY BITS
# Bit 6 of the pending and sticky registers copies the gates of bit 5 (STATUS bit 8): the pending flop holds a
# core event until the AXI4-Lite edge has taken it, and the sticky bit is set by it, cleared by a write of 1
# to STATUS bit 5 and reset with the AXI4-Lite reset. The set wins over the clear.
proc expect_master {inst pattern what} {
  if {![regexp $pattern [[$inst getMaster] getName]]} {
    error "$what: [plain $inst] is [[$inst getMaster] getName], not $pattern"
  }
}

set pending_gate [driver_of [input_net $status_flop D]]
expect_master $pending_gate {^sg13g2_a21o_} "pending bit 5"
if {[input_net $pending_gate A2] ne [output_net $status_flop]} {
  error "pending bit 5 does not hold itself through A2"
}
set lite_low [input_net $pending_gate A1]
set at_pending [point $status_flop]
set pending_next [add_net "eco_pending_next"]
set pending [add_register "u_regs.pending\[6\]" $pending_next $at_pending]
add_cell sg13g2_a21o_2 "eco_pending_gate" \
  [list A1 $lite_low A2 [output_net $pending] B1 [output_net $tree_flop] X $pending_next] $at_pending

# The clear gates of sticky bits 0 and 5 share one input, the write of STATUS.
set sticky_low [register "u_regs.sticky\[0\]"]
set sticky_high [register "u_regs.sticky\[5\]"]
proc sticky_gates {flop} {
  set reset_gate [driver_of [input_net $flop D]]
  expect_master $reset_gate {^sg13g2_nor2b_} "sticky reset gate"
  set hold_gate [driver_of [input_net $reset_gate B_N]]
  expect_master $hold_gate {^sg13g2_a21o_} "sticky hold gate"
  set clear_gate [driver_of [input_net $hold_gate A1]]
  expect_master $clear_gate {^sg13g2_nand2_} "sticky clear gate"
  list $reset_gate $hold_gate $clear_gate
}
lassign [sticky_gates $sticky_low] - - clear_low
lassign [sticky_gates $sticky_high] reset_high - clear_high
set shared {}
foreach pin {A B} {
  foreach other {A B} {
    if {[input_net $clear_low $pin] eq [input_net $clear_high $other]} {
      lappend shared [input_net $clear_low $pin]
    }
  }
}
if {[llength $shared] != 1} {
  error "the clear gates of sticky bits 0 and 5 share [llength $shared] inputs, not one"
}
set status_write [lindex $shared 0]
set lite_reset [input_net $reset_high A]

set at_sticky [point $sticky_high]
set strobe [add_net "eco_sticky_clear_data"]
add_cell sg13g2_and2_1 "eco_sticky_clear_data_gate" \
  [list A [port_net "s_axil_wstrb\[0\]"] B [port_net "s_axil_wdata\[5\]"] X $strobe] $at_sticky
set kept [add_net "eco_sticky_kept"]
add_cell sg13g2_nand2_1 "eco_sticky_clear_gate" [list A $status_write B $strobe Y $kept] $at_sticky
set held [add_net "eco_sticky_held"]
set sticky_next [add_net "eco_sticky_next"]
set sticky [add_register "u_regs.sticky\[6\]" $sticky_next $at_sticky]
add_cell sg13g2_a21o_2 "eco_sticky_hold_gate" \
  [list A1 $kept A2 [output_net $sticky] B1 [output_net $pending] X $held] $at_sticky
add_cell sg13g2_nor2b_1 "eco_sticky_reset_gate" [list A $lite_reset B_N $held Y $sticky_next] $at_sticky

# READ DATA
# STATUS bit 5 read 0 in release 1.0, so a read of STATUS adds the sticky bit to bit 5 of the read data in one
# AND-OR ahead of the read data register. Bit 5 taken through the decode that the read gates of the other
# sticky bits share failed the equivalence check, so the ECO decodes the read address 0x008 from the ports.
set at_read [point [register "u_regs.s_axil_rdata\[5\]"]]
proc address_bits {bits} {
  lmap bit $bits { port_net "s_axil_araddr\[$bit\]" }
}
set high_bits [add_net "eco_read_address_high"]
add_cell sg13g2_or4_2 "eco_read_address_high_gate" \
  [concat [join [lmap pin {A B C D} net [address_bits {11 10 9 8}] { list $pin $net }]] X $high_bits] $at_read
set middle_bits [add_net "eco_read_address_middle"]
add_cell sg13g2_or4_2 "eco_read_address_middle_gate" \
  [concat [join [lmap pin {A B C D} net [address_bits {7 6 5 4}] { list $pin $net }]] X $middle_bits] $at_read
set low_bits [add_net "eco_read_address_low"]
add_cell sg13g2_or3_2 "eco_read_address_low_gate" \
  [concat [join [lmap pin {A B C} net [address_bits {2 1 0}] { list $pin $net }]] X $low_bits] $at_read
set other_bits [add_net "eco_read_address_zero"]
add_cell sg13g2_nor3_2 "eco_read_address_zero_gate" [list A $high_bits B $middle_bits C $low_bits Y $other_bits] $at_read
set status_read [add_net "eco_read_status"]
add_cell sg13g2_and2_1 "eco_read_status_gate" [list A $other_bits B [port_net "s_axil_araddr\[3\]"] X $status_read] $at_read

set read_flop [register "u_regs.s_axil_rdata\[5\]"]
set read_pin [$read_flop findITerm D]
set read_old [$read_pin getNet]
$read_pin disconnect
touch $read_old
set read_new [add_net "eco_read_data_5"]
$read_pin connect $read_new
add_cell sg13g2_a21o_2 "eco_read_data_5_gate" \
  [list A1 $status_read A2 [output_net $sticky] B1 $read_old X $read_new] $at_read

set register_count [llength [lmap inst $added { if {[$inst findITerm CLK] ne "NULL"} { set inst } else continue }]]
puts "ECO plan: [llength $added] cells, $register_count of them registers"

# CLOCKS, RESET PINS AND SCAN
# Each new register joins the scan chain beside a register of its own clock: it is placed next to that
# register, takes its leaf clock, tied reset and scan enable, and follows it in the chain. The neighbour's leaf,
# reset and enable nets must stay within the fanout limit of 8, and its leaf's clock edge within 0.16 ns at
# slow, because sign-off allows 0.15 ns at typical: the first choice, a leaf of seven sinks 0.4 mm from the new
# register, broke that limit at 0.206 ns on all of its sinks.
set fanout_limit 8
set leaf_slew_max 0.16
proc fanout {net} {
  llength [loads $net]
}

# The load of a register's output that leads, through buffers, to the next scan input or a scan output.
proc scan_successor {flop} {
  set found {}
  foreach iterm [loads [output_net $flop]] {
    set inst [$iterm getInst]
    set pin $iterm
    for {set depth 0} {$depth < 20} {incr depth} {
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend found $iterm
        break
      }
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        break
      }
      set next [loads [output_net $inst]]
      set net [output_net $inst]
      if {[llength [$net getBTerms]] && [string match scan_out* [[lindex [$net getBTerms] 0] getName]]} {
        lappend found $iterm
        break
      }
      if {[llength $next] != 1} {
        break
      }
      set pin [lindex $next 0]
      set inst [$pin getInst]
    }
  }
  if {[llength [[output_net $flop] getBTerms]]} {
    return NULL
  }
  if {[llength $found] != 1} {
    return NULL
  }
  lindex $found 0
}

proc neighbour {target reference} {
  set root [clock_root [input_net $reference CLK]]
  lassign $target x y
  set best {}
  dict for {name inst} $::registers {
    if {[$inst findITerm SCD] eq "NULL" || [regexp $::scan_chain_no_tail $name]} {
      continue
    }
    lassign [point $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {[llength $best] && $distance >= [lindex $best 0]} {
      continue
    }
    set clock [input_net $inst CLK]
    if {[fanout $clock] >= $::fanout_limit || [fanout [input_net $inst SCE]] >= $::fanout_limit
        || [get_property [get_pins "[$inst getName]/CLK"] slew_max] > $::leaf_slew_max
        || [fanout [input_net $inst RESET_B]] >= $::fanout_limit || [clock_root $clock] ne $root
        || ![tied_high [input_net $inst RESET_B]] || [scan_successor $inst] eq "NULL"} {
      continue
    }
    set best [list $distance $inst]
  }
  if {![llength $best]} {
    error "no register of the clock of [plain $reference] can take a neighbour"
  }
  lindex $best 1
}

# The swap rebuilds the register as its scan twin, as the flow's scan step does.
proc scan_swap {inst} {
  set name [$inst getName]
  set twin [$::db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set target [dict get $::targets $inst]
  set ::added [lsearch -all -inline -not -exact $::added $inst]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  dict set ::targets $inst $target
  return $inst
}

set chained {}
foreach inst [lmap inst $added { if {[$inst findITerm CLK] ne "NULL"} { set inst } else continue }] {
  set name [regsub {\$_[A-Z_]+_$} [plain $inst] {}]
  if {[regexp {^u_hist\.gen_bank\[([0-7])\]} $name -> bank]} {
    set reference [lindex [dict get $bank_events $bank] 2]
  } elseif {[string match u_hist.* $name]} {
    set reference [lindex [dict get $bank_events 0] 2]
  } elseif {$name eq "u_regs.sticky\[6\]"} {
    set reference $sticky_high
  } else {
    set reference $status_flop
  }
  set next_to [neighbour [dict get $targets $inst] $reference]
  foreach pin {CLK RESET_B} {
    [$inst findITerm $pin] connect [input_net $next_to $pin]
    touch [input_net $next_to $pin]
  }
  set inst [scan_swap $inst]
  [$inst findITerm SCE] connect [input_net $next_to SCE]
  touch [input_net $next_to SCE]

  # The neighbour's link to its successor now starts at the new register.
  set link [scan_successor $next_to]
  touch [$link getNet]
  $link disconnect
  $link connect [output_net $inst]
  [$inst findITerm SCD] connect [output_net $next_to]
  touch [output_net $next_to]
  dict set registers $name $inst
  dict set targets $inst [point $next_to]
  lappend chained [list $name [plain $next_to]]
  puts "ECO $name follows [plain $next_to] in its chain, on clock [[input_net $inst CLK] getName]"
}

# PLACEMENT
# Each new cell starts at its target and is legalized with every start cell locked.
proc legalize_new {} {
  dict for {inst before} $::start_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst before} $::start_cells {
    $inst setPlacementStatus [lindex $before 2]
  }
  check_placement -verbose
}

foreach inst $added {
  lassign [dict get $targets $inst] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
legalize_new
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ROUTING OF THE TOUCHED NETS
# Every net that gained or lost a pin is routed again, and nothing else.
proc new_cells {} {
  lmap inst [$::block getInsts] {
    if {[dict exists $::start_cells $inst] || [regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} continue
    set inst
  }
}

set rerouted {}
proc route_touched {round cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
  }
  set count 0
  foreach net [dict keys $::touched] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted [$net getName] 1
    incr count
  }
  puts "ECO round $round: [llength $cells] cells changed, $count nets routed again"
  global_route -end_incremental
  if {!$count} {
    return
  }
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $::reports_dir/8_saturated_route_drc_$round.rpt -verbose 1 -droute_time_limit 1800
  set_thread_count $::env(THREADS)
  set ::touched {}
}

route_touched edits [new_cells]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_loop "ECO routed"

# REPAIR OF THE NEW NETS
# The start's cells and nets are held, so repair sizes and buffers only what the ECO added, on the extracted
# wires. Sign-off reads the slow corner about 0.26 ns worse than this extraction on long nets, hence the
# setup margin; hold keeps 0.1 ns for the skew that sign-off reads between branches.
proc hold_start {flag} {
  dict for {inst before} $::start_cells {
    $inst setDoNotTouch $flag
  }
  foreach net $::start_nets {
    $net setDoNotTouch $flag
  }
}

proc new_masters {} {
  set masters {}
  foreach inst [new_cells] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return $masters
}

global_route -start_incremental
set unrepaired [new_masters]
hold_start 1
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
repair_timing -hold -hold_margin 0.1
hold_start 0
set changed {}
dict for {inst master} [new_masters] {
  if {![dict exists $unrepaired $inst] || [dict get $unrepaired $inst] ne $master} {
    lappend changed $inst
  }
}
puts "ECO repair changed [llength $changed] cells"
legalize_new
route_touched repair $changed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_loop "ECO repaired"

# Long new nets can break the antenna rule. Diodes are placed with the start cells locked, and their nets
# routed again, twice at most.
for {set round 1} {$round <= 2 && [check_antennas -report_file $reports_dir/8_saturated_antennas_$round.rpt]} {incr round} {
  global_route -start_incremental
  dict for {inst before} $start_cells {
    $inst setPlacementStatus LOCKED
  }
  repair_antennas
  dict for {inst before} $start_cells {
    $inst setPlacementStatus [lindex $before 2]
  }
  legalize_new
  route_touched antenna$round [new_cells]
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# FINAL CHECKS
detailed_route -check_only -output_drc $reports_dir/8_saturated_drc.rpt
set channel [open $reports_dir/8_saturated_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports_dir/8_saturated_antennas.rpt]
set wiring [check_wiring]
puts "ECO router violations $violations, antenna violations $antennas, wiring faults $wiring"

# COUNTS
set moved 0
set resized 0
set removed 0
dict for {inst before} $start_cells {
  if {[catch {$inst getName}]} {
    incr removed
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $before 0]} {
    incr resized
  }
  if {[$inst getLocation] ne [lindex $before 1]} {
    incr moved
  }
}
puts "ECO counts: [llength [new_cells]] cells added, $moved moved, $resized resized, $removed removed, [dict size $rerouted] nets routed again"
foreach pair $chained {
  puts "ECO chain: [lindex $pair 0] after [lindex $pair 1]"
}

# Written before extraction, which drops the router's patches.
write_stage 8_saturated

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_saturated.spef
read_spef $results_dir/8_saturated.spef

# TIMING
proc worst_from {kind scene pins} {
  set path [lindex [find_timing_paths -from $pins -path_delay $kind -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} {
    error "no timed path from [get_full_name $pins] at $scene"
  }
  get_property $path slack
}

report_loop "ECO after"
set new_registers [lmap inst [new_cells] { if {[$inst findITerm CLK] ne "NULL"} { set inst } else continue }]
foreach inst $new_registers {
  set data [pins_of [list $inst] D]
  set scan [pins_of [list $inst] SCD]
  set out [pins_of [list $inst] CLK]
  set from_setup [lmap scene {slow fast} { worst_from max $scene $out }]
  set from_hold [lmap scene {slow fast} { worst_from min $scene $out }]
  puts [format "ECO new %-40s clock edge %.3f ns at slow" [plain $inst] [get_property [get_pins "[$inst getName]/CLK"] slew_max]]
  puts [format "ECO new %-40s into D setup %.3f/%.3f hold %.3f/%.3f, into SCD hold %.3f/%.3f, from Q setup %.3f/%.3f hold %.3f/%.3f ns (slow/fast)" \
    [plain $inst] [worst max slow $data] [worst max fast $data] [worst min slow $data] [worst min fast $data] \
    [worst min slow $scan] [worst min fast $scan] {*}$from_setup {*}$from_hold]
}
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/8_saturated_timing_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/8_saturated_hold_$scene.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scene $scene
}
report_failing_paths -format tsv -slack_max 0.2 -file $reports_dir/8_saturated_paths.tsv
puts [format "ECO after setup %.3f ns at slow, %.3f ns at fast, hold %.3f ns at slow, %.3f ns at fast" \
  [worst_slack -max -scene slow] [worst_slack -max -scene fast] \
  [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
report_tns
report_tns -min
report_design_area
