# ============================================================================
# views.tcl
# Hand-off timing view, abstract and constraints of one corner
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN_ODB, SPEF, CORNER (slow or fast), SDC_DIR
# (the constraints without port driving cells) and OUT_DIR. Each corner is
# written from a session of its own, since with several corners loaded a
# view takes the clock-to-output of the slow one. The driving cell of the
# constraints would be counted into every arc of the model, so the views
# are written from a copy of the constraints without it.

source [file join [file dirname [info script]] slow_corner.tcl]
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

load_corner $corner $::env(PLATFORM_DIR) $::env(DESIGN_ODB) $::env(SDC_DIR)/func.sdc $::env(SPEF) 1

write_timing_model -library_name vpu_$corner $out_dir/vpu_$corner.lib
write_sdc -no_timestamp $out_dir/vpu_func_$corner.sdc

if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/vpu.lef
}
