# ============================================================================
# picture.tcl
# Placement picture of a saved layout
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN_DEF, IMAGE. Runs in openroad, which
# draws; the layout comes as DEF.

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_def $::env(DESIGN_DEF)

# Cells and macros only: no nets, grid or names
set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock Misc/Instances/Names}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(IMAGE)
