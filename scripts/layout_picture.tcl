set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $::env(LAYOUT_DEF)

# At 800 pixels the rails and signal wires would cover the cells, so only the TopMetal1 straps of the grid show.
save_image -width 800 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal5 false} \
  $::env(LAYOUT_PNG)
