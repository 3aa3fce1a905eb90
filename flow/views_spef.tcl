# ============================================================================
# views_spef.tcl
# Extracted parasitics of the final layout
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN_DEF, LEFS and SPEF. The router's own
# extractor ignores the kit's rules file and cut resistances, and its SPEF
# read setup slack 24 ps off sign-off's in shift at SS, so this step runs in
# OpenROAD, from the DEF, as sign-off's own extraction does.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)

# Cut resistances
# The technology LEF gives the cuts no resistance, so they are taken from
# the platform's estimates (kilohm per cut) before extraction.
set tech [ord::get_db_tech]
foreach line [split [read [open $::env(PLATFORM_DIR)/setRC.tcl]] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohm]} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "setRC.tcl names $layer, which the technology does not have"
    }
    $cut setResistance [expr {$kilohm * 1000.0}]
    puts "cut $layer [format %.1f [expr {$kilohm * 1000.0}]] ohm"
  }
}

# ASAP7's rules hold one process corner, so the slow and fast views share
# this extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
