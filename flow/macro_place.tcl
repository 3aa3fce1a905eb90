# ============================================================================
# macro_place.tcl
# Register file macros placed in their row by bank
# ============================================================================

source [file join [file dirname [info script]] macro_row.tcl]

foreach site [macro_row_sites] {
  lassign $site name x y orientation bank
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "Macro $name: bank $bank at ($x, $y) $orientation"
}
