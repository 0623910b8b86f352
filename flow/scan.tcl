# Each twin keeps every pin of its plain flop and adds SCD and SCE.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chain_count 8
set scan_enable_port scan_en

# No chain ends on a synchronizer stage, whose output would then leave the block straight from a flop
# that samples an asynchronous input.
set scan_chain_no_tail {^u_clock_reset\.u_[a-z]+_sync\.}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# SWAP
# The swap rebuilds each flop under its own name, because dbInst swapMaster refuses masters with other pins.
proc scan_replace_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $::scan_enable_port] getNet]
  set replaced 0

  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {[dict exists $::scan_twins $plain]} {
      set twin [$db findMaster [dict get $::scan_twins $plain]]
    } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]
              && [$inst findITerm GCLK] eq "NULL" && [$inst findITerm SCD] eq "NULL"} {
      error "[plain_name $inst] ($plain) has no scan twin"
    } else {
      continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    incr replaced
  }
  puts "SCAN replaced $replaced flops with scan flops"
}

# STITCH
# Flops are ordered by location: the core is cut into one vertical strip per chain with equal counts,
# and each chain climbs the west half of its strip and comes down the east half, so it starts and
# ends near the scan ports on the south edge. Along that path each clock gate's flops are taken together.
proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set band [expr {40 * [$block getDbUnitsPerMicron]}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set total [llength $flops]
  set flops [lsort -integer -index 0 $flops]

  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $::scan_chain_count}]
    set last [expr {($chain + 1) * $total / $::scan_chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [gate_groups [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] $band increasing] \
      [serpentine [lrange $strip $half end] $band decreasing]]]

    # The last flop that is no synchronizer stage moves to the tail.
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [regexp $::scan_chain_no_tail [plain_name [lindex $order $tail]]]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "scan chain $chain holds only synchronizer stages"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    stitch_chain $chain $order
  }
  puts "SCAN stitched $total flops into $::scan_chain_count chains"
}

# The flops behind one clock gate follow each other, in the order of the path, and the groups take the places of
# their mean positions on it. A link between two gates' flops crosses two subtrees that part high in the tree,
# which costs hold margin; flops with no gate of their own stand each for itself.
proc gate_groups {order} {
  set members {}
  set positions {}
  set position 0
  foreach inst $order {
    set key [plain_name $inst]
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] ne "NULL"} {
        set key "gate [[$driver getInst] getName]"
      }
    }
    dict lappend members $key $inst
    dict lappend positions $key $position
    incr position
  }
  set keys {}
  dict for {key list} $positions {
    lappend keys [list $key [expr {double([tcl::mathop::+ {*}$list]) / [llength $list]}]]
  }
  set grouped {}
  foreach entry [lsort -real -index 1 $keys] {
    lappend grouped {*}[dict get $members [lindex $entry 0]]
  }
  return $grouped
}

# Bands of rows taken in turn, alternating direction within each band.
proc serpentine {flops band direction} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "decreasing"} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend order [lindex $flop 2]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

proc stitch_chain {chain order} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    incr position
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
  $scan_out connect $net
}

# The RTL ties scan_out low, through a buffer or straight from a tie cell.
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|tielo|tiehi)} [[$inst getMaster] getName]]} {
      return
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}
