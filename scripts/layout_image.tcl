# Layout picture for the README, from the final DEF.
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$::env(SRAM_MASTER).lef
read_def $::env(FLOW_DIR)/coconut_ine.def

# Signal wiring hides the placement at this size, so only cells, macros,
# pins and the supply straps are drawn.
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
save_image -width 720 $::env(IMAGE_FILE)
