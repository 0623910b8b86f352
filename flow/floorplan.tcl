source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
apply_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is frozen with the RTL: 62% of the synthesized cells (1,566,462 um2) and macros (1,576,256 um2)
# at 3:2, in whole sites and rows. A netlist that strays from that utilization stops the floorplan.
set site_width 0.48
set row_height 3.78
set sites 5745
set rows 486
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# The margins keep the core origin on the site, row and routing track grids.
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_area [expr {$die_width * $die_height}]
set die_aspect [expr {$die_width / $die_height}]

puts [format "OUTLINE cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.0f um2, utilization %.1f%%)" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "OUTLINE die %.2f x %.2f um, %.3f mm2, width over height %.3f" \
  $die_width $die_height [expr {$die_area / 1e6}] $die_aspect]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization < 0.60 || $utilization > 0.64} {
  error [format "the netlist fills %.1f%% of the frozen core, outside 60 to 64%%" [expr {100 * $utilization}]]
}
if {$die_aspect < 1.45 || $die_aspect > 1.55 || $die_area > 7.0e6} {
  error "the outline misses its goal (width over height 1.45 to 1.55, at most 7 mm2)"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Signal layers share the cells' grid, 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal Metal1-Metal5

# MACROS
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set core_middle_y [expr {($core_y0 + $core_y1) / 2}]

set halo 20.0
set macro_gap 40.0
set buffer_channel 250.0
set bank_channel 200.0
set flush_strip 120.0

# Corners go onto the site and row grid, which lies on the manufacturing grid. Rounding goes up
# for a macro placed after a neighbour, so no gap ends up short.
proc on_grid {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$origin + $steps * $step}
}

proc place_on_grid {inst x y orientation {direction down}} {
  set grid_x [on_grid $x $::core_x0 $::site_width $direction]
  set grid_y [on_grid $y $::core_y0 $::row_height $direction]
  place_macro -macro_name [string map {\\ {}} [$inst getName]] -location [list $grid_x $grid_y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $grid_x $grid_y]
}

set buffer0 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_buf0\.u_mem$}]
set buffer1 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_buf1\.u_mem$}]
set coefficients [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist {u_coef_ram\.u_mem$}]
set bank_macros {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend bank_macros [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist "gen_bank\\\[$bank\\\]\\."]
}
lassign [macro_size $buffer0] buffer_width buffer_height
lassign [macro_size $coefficients] coef_width coef_height
lassign [macro_size [lindex $bank_macros 0]] bank_width bank_height
set array_width [expr {2 * $bank_width + $macro_gap}]
set array_height [expr {4 * $bank_height + 2 * $bank_channel + $macro_gap}]

# A netlist far below its planned size gives an outline in which the plan does not fit.
set lane_room [expr {$core_width - $buffer_width - $array_width - $flush_strip - 2 * $halo}]
set band_room [expr {($core_height - $array_height) / 2 - 2 * $halo}]
if {$lane_room < 200 || $band_room < 100} {
  error [format "the plan does not fit: %.0f um between the record buffers and the array, %.0f um over it" \
    $lane_room $band_room]
}

# Record buffers face each other across the ingest channel at the west edge.
lassign [place_on_grid $buffer0 $core_x0 [expr {$core_middle_y - $buffer_channel / 2 - $buffer_height}] MX] \
  buffer0_x buffer0_y
lassign [place_on_grid $buffer1 $core_x0 [expr {$buffer0_y + $buffer_height + $buffer_channel}] R0 up] \
  buffer1_x buffer1_y

# Histogram array, two columns by four rows, pins facing the two bank channels.
set array_x [on_grid [expr {$core_x1 - $flush_strip - $array_width}] $core_x0 $site_width down]
set array_y [on_grid [expr {$core_middle_y - $array_height / 2}] $core_y0 $row_height down]
set row_gaps [list $bank_channel $macro_gap $bank_channel 0.0]
set row_orientations {MX R0 MX R0}
set row_y $array_y
for {set row 0} {$row < 4} {incr row} {
  set column_x $array_x
  for {set column 0} {$column < 2} {incr column} {
    set bank [expr {2 * $row + $column}]
    lassign [place_on_grid [lindex $bank_macros $bank] $column_x $row_y [lindex $row_orientations $row] up] \
      column_x row_y
    set column_x [expr {$column_x + $bank_width + $macro_gap}]
  }
  set array_top [expr {$row_y + $bank_height}]
  set row_y [expr {$array_top + [lindex $row_gaps $row]}]
}

# Coefficient store on the north edge over the lanes, pins south.
set coef_x [expr {($core_x0 + $buffer_width + $array_x) / 2 - $coef_width / 2}]
lassign [place_on_grid $coefficients $coef_x [expr {$core_y1 - $coef_height}] R0] coef_x coef_y
if {$coef_y - 2 * $halo < $array_top && $coef_x + $coef_width + 2 * $halo > $array_x} {
  error "the coefficient store comes within two halos of the histogram array"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts [format "MACRO %-40s %-3s %9.2f %9.2f %9.2f %9.2f" \
      [string map {\\ {}} [$inst getName]] [$inst getOrient] {*}[macro_box $inst]]
  }
}

# Rows stop a halo short of every macro, so no cell sits within it.
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Release 1.2 keeps release 1.1's pins, so that the chip takes the new views without touching its floorplan: each
# signal pin goes where release 1.1's abstract has it, on its layer and with its size (flow/pins.tcl, written by
# scripts/pins_from_lef.py). Release 1.1 had placed them from these constraints: the record stream on the west
# edge between the two buffers, the flush stream on the east edge beside the bank array, the AXI4-Lite pins on the
# north edge over the register block, clk, rst_n and lite_phase at the middle of the south edge 9.6 um apart, and
# the test pins west of them.
source [file join [file dirname [info script]] pins.tcl]
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] signal pins have no place, first [lindex $unplaced 0]"
}

# SCAN FLOPS
scan_replace_flops

report_design_area
write_stage 1_floorplan
