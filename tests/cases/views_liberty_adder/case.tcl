# ============================================================================
# case.tcl
# Setup slack of input b, block or its model
# ============================================================================

# Environment: PLATFORM_DIR, MODEL (the model file) and MODE (block, which
# also writes MODEL, or model). Prints one line: MODE and the slack in ps.
set case_dir [file dirname [info script]]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Block or model
if {$::env(MODE) eq "block"} {
  read_verilog $case_dir/adder.v
  link_design adder_case
  read_sdc $case_dir/adder.sdc

  # The carry's load makes the path through CON to SN the longer one
  set_load 8 [get_nets carry_n]
  write_timing_model -library_name adder_model $::env(MODEL)
} else {
  read_liberty $::env(MODEL)
  read_verilog $case_dir/top.v
  link_design adder_top
  read_sdc $case_dir/adder.sdc
}

report_checks -from [get_ports b] -path_delay max -digits 2
puts [format "%s\t%.2f" $::env(MODE) [get_property [get_ports b] slack_max]]
