# RELEASE 1.5 PATCH
# Release 1.5 is release 1.4's routed layout with one change of the register block's logic: a write is taken
# only at an edge where AWVALID and WVALID are high with the readies, and a read only where ARVALID is high
# with ARREADY. Two gates are added and the loads of two registers moved onto them; every other cell, wire
# and the clock tree stay as release 1.4 built them.
#
# write_ready (AWREADY and WREADY) feeds its own next state, the write's effects and its B response. Each of
# those loads now reads write_taken = write_ready & awvalid & wvalid. Its next state is
# !write_ready & !bvalid & !coef_req & awvalid & wvalid, which is unchanged when write_taken stands for
# write_ready, since awvalid and wvalid are in it; the write and its response take the new form. The ports and
# the scan chain's next flop keep write_ready itself.
#
# ARREADY feeds its next state, !arready & !rvalid & arvalid (unchanged for the same reason), and rvalid, rresp
# and rdata, through a tree of buffers. The tree is driven by read_taken = arready & arvalid, and the port's
# output buffer, which hung at the end of the tree, is fed from the register. The scan chain keeps the register.
#
# PATCH_BASE names the start database. Equivalence of the result with the RTL is proved outside this stage.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set base $::env(PATCH_BASE)
read_db $base
puts "PATCH start database $base"

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
add_shift_scene
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc report_limits {stage} {
  foreach scene {slow fast} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scene $scene }
    puts "$stage $scene limit violations: [regexp -all {\(VIOLATED\)} $text]"
  }
  puts [format "%s setup %.3f ns at slow, hold %.3f ns at slow, %.3f ns at fast, %.3f ns in shift at fast" $stage \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast] \
    [worst_slack -min -scene shift_fast]]
}

# STRUCTURE OF THE START
# Each pin that the patch touches is found by the register's or the port's name, and the stage stops where the
# start is not as described above.
proc register_output {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the start database"
  }
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    error "register $name has no output net"
  }
  return $iterm
}

# The output pin of the buffer behind an input port.
proc input_buffer_output {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "input $port does not feed one buffer"
  }
  return [[[lindex $loads 0] getInst] findITerm X]
}

# The output buffer that drives a port.
proc output_buffer {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "port $port is not driven by a buffer"
  }
  return $driver
}

# Loads of a net other than scan data pins and the given instances.
proc moved_loads {net kept} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD" || [$iterm getInst] in $kept} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A new gate at the mean place of the pins it joins (its drivers and its loads); legalization then moves it to
# the nearest free site. INPUTS pairs each input pin with the output pin that drives it.
proc add_gate {name master_name inputs output_net loads} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  if {$master_name in $::dont_use_cells} {
    error "$master_name is not on the cell list"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set places {}
  foreach {pin driver} $inputs {
    [$inst findITerm $pin] connect [$driver getNet]
    lappend places [pin_place $driver]
  }
  [$inst findITerm X] connect $output_net
  foreach load $loads {
    lappend places [pin_place $load]
  }
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set count [llength $places]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  puts [format "PATCH %s (%s) placed first at %.1f %.1f um" $name $master_name \
    [expr {double($x) / $count / $::dbu}] [expr {double($y) / $count / $::dbu}]]
  return $inst
}

set dbu [$block getDbUnitsPerMicron]
# The new gates come from the cell list: the don't-use list names every cell left out of it.
set channel [open $::env(DONT_USE)]
set dont_use_cells [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $channel] {}]]
close $channel
if {![llength $dont_use_cells]} {
  error "the don't-use list $::env(DONT_USE) is empty"
}
set write_ready [register_output {u_regs.write_ready$_DFF_P_}]
set arready [register_output {u_regs.s_axil_arready$_DFF_P_}]
set awvalid [input_buffer_output s_axil_awvalid]
set wvalid [input_buffer_output s_axil_wvalid]
set arvalid [input_buffer_output s_axil_arvalid]
set awready_buffer [output_buffer s_axil_awready]
set wready_buffer [output_buffer s_axil_wready]
set arready_buffer [output_buffer s_axil_arready]
set arready_port_pin [$arready_buffer findITerm A]

foreach buffer [list $awready_buffer $wready_buffer] {
  if {[[$buffer findITerm A] getNet] ne [$write_ready getNet]} {
    error "[$buffer getName] is not fed from write_ready"
  }
}
set write_loads [moved_loads [$write_ready getNet] [list $awready_buffer $wready_buffer]]
set read_loads [moved_loads [$arready getNet] {}]
if {[llength $write_loads] == 0 || [llength $read_loads] == 0} {
  error "the ready registers have no loads to move"
}
set old_port_net [$arready_port_pin getNet]
if {$old_port_net eq [$arready getNet]} {
  error "the ARREADY port's buffer is already fed from its register"
}
puts "PATCH write_ready loads moved: [lmap iterm $write_loads {pin_name $iterm}]"
puts "PATCH arready loads moved: [lmap iterm $read_loads {pin_name $iterm}]"
puts "PATCH arready port buffer [$arready_buffer getName] was fed from [$old_port_net getName]"

# TIMING BEFORE
signoff_parasitics $results_dir/8_patch_start
report_limits "PATCH start"

# EDITS
# The placed cells are locked, so that legalization moves only the new gates; only the nets whose pins changed
# are routed again.
remove_fillers
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
    $inst setPlacementStatus LOCKED
  }
}

set write_taken [odb::dbNet_create $block u_regs.write_taken]
set read_taken [odb::dbNet_create $block u_regs.read_taken]
set touched [list [$write_ready getNet] [$arready getNet] [$awvalid getNet] [$wvalid getNet] [$arvalid getNet] \
  $old_port_net $write_taken $read_taken]

foreach iterm $write_loads {
  $iterm disconnect
  $iterm connect $write_taken
}
foreach iterm $read_loads {
  $iterm disconnect
  $iterm connect $read_taken
}
$arready_port_pin disconnect
$arready_port_pin connect [$arready getNet]

set write_gate [add_gate patch_write_taken sg13g2_and3_2 [list A $write_ready B $awvalid C $wvalid] $write_taken \
  $write_loads]
set read_gate [add_gate patch_read_taken sg13g2_and2_1 [list A $arready B $arvalid] $read_taken $read_loads]

detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [list $write_gate $read_gate] {
  set box [$inst getBBox]
  puts [format "PATCH %s legal at %.2f %.2f um" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}]]
}

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "PATCH [llength $touched] nets routed again: [lmap net $touched {$net getName}]"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports_dir/8_patch_route_drc.rpt -verbose 1 -droute_time_limit 1800
set_thread_count $::env(THREADS)
finish_route

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# FINAL CHECKS
detailed_route -check_only -output_drc $reports_dir/8_patch_drc.rpt
set channel [open $reports_dir/8_patch_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports_dir/8_patch_antennas.rpt]
set wiring [check_wiring]
puts "ECO router violations $violations, antenna violations $antennas, wiring faults $wiring"

# Written before extraction, which drops the router's patches.
write_stage 8_patch

# PARASITICS AND TIMING
signoff_parasitics $results_dir/8_patch
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/8_patch_timing_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/8_patch_hold_$scene.rpt
}
foreach inst [list $write_gate $read_gate] {
  foreach pin {A B} {
    report_checks -path_delay max -scenes slow -through [get_pins "[$inst getName]/$pin"] -format full_clock_expanded
    report_checks -path_delay min -scenes fast -through [get_pins "[$inst getName]/$pin"] -format full_clock_expanded
  }
}
foreach scene {slow fast shift_fast} {
  report_checks -path_delay min_max -scenes $scene -to [get_ports s_axil_arready] -format full_clock_expanded
}
report_limits "PATCH after"
# The figures that check-slack reads for a routed stage.
puts [format "ECO after setup %.3f ns at slow, hold %.3f ns at slow, %.3f ns at fast, %.3f ns in shift at fast" \
  [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast] \
  [worst_slack -min -scene shift_fast]]
report_tns
report_tns -min
report_design_area
