set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $::env(LAYOUT_DEF)

# At 800 pixels single cells, rails and wires would hide each other, so cells show as a placement density
# map in 25 um bins, and the macros by their outlines.
gui::set_heatmap Placement GridX 25
gui::set_heatmap Placement GridY 25
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image -width 800 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(LAYOUT_PNG)
