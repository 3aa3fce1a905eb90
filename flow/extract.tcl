# ============================================================================
# extract.tcl
# Parasitics of a routed layout by OpenRCX, for the ECO and final timing
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN_DEF, SPEF. Runs in openroad, which reads
# the layout as DEF: the place-and-route tool's own extraction gave 13% more
# capacitance and up to 3.6 ps more hold slack than sign-off's (run 05). The
# cut resistances of the platform's wire values are set on the vias before
# extraction, and the one file serves every corner.

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(DESIGN_DEF)

source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6} {
  puts "Extraction: $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm a cut"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
