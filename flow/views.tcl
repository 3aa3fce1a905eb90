# ============================================================================
# views.tcl
# Liberty timing model of the block at one corner
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN_ODB, SPEF, CORNER (slow or fast), SDC
# (the hand-off constraints of the func mode), MODEL_SDC and LIB_OUT. Each
# corner is written from a session of its own, since with several corners
# loaded a view takes the clock-to-output of the slow one.
source [file join [file dirname [info script]] views_libraries.tcl]
set corner $::env(CORNER)

# Constraints of the model
# The port driving cell would be counted into every arc, so it is left out.
# The model writer also drops the paths that a generated clock launches
# (fl_valid and ew_valid came out 107 ps short at SS), so axi_clk is left
# undefined: the divider gate then passes core_clk with the same latency,
# and every arc counts from core_clk, as the model's arcs do anyway.
set kept {}
foreach command [sdc_commands $::env(SDC)] {
  if {[regexp {^set_driving_cell } $command]} {
    continue
  }
  if {[regexp {^(create_generated_clock|set_clock_uncertainty|set_propagated_clock) .*axi_clk} $command]} {
    continue
  }
  lappend kept [string map {{[get_clocks {axi_clk}]} {[get_clocks {core_clk}]}} $command]
}
if {[lsearch -regexp $kept axi_clk] >= 0} {
  error "axi_clk is still named in the model's constraints: [lsearch -inline -regexp $kept axi_clk]"
}
write_text $::env(MODEL_SDC) [join $kept \n]\n

read_corner_liberty $::env(PLATFORM_DIR) $corner
read_db $::env(DESIGN_ODB)
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)

write_timing_model -library_name vpu_$corner $::env(LIB_OUT)
