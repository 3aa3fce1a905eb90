# ============================================================================
# picture.tcl
# Placement picture of a saved layout
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN_DEF, IMAGE, and optionally ROUTED and
# WIDTH (pixels). Runs in openroad, which draws; the layout comes as DEF.

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_def $::env(DESIGN_DEF)

# Cells and macros, and with ROUTED=1 the routed clock tree; never the
# grid, the other wires or names, which would hide the rest at this size
set hidden {Nets/Signal Nets/Power Nets/Ground Misc/Instances/Names}
if {![info exists ::env(ROUTED)] || !$::env(ROUTED)} {
  lappend hidden Nets/Clock
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -width $width {*}$options $::env(IMAGE)
