# ============================================================================
# shift.sdc
# Scan shift mode constraints at 100 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Test mode makes the divider gate pass every edge, so the AXI registers
# shift on scan_clk too, and hands the reset to the tester past the
# synchronizer.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have a typical view only, so they take twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# The tester drives and samples every port on scan_clk, the reset included,
# since test mode bypasses its synchronizer.
set shift_inputs [all_inputs -no_clocks]
set_input_delay  {*}$scan -max 2500 $shift_inputs
set_input_delay  {*}$scan -min 0    $shift_inputs
set_output_delay {*}$scan -max 2500 [all_outputs]
set_output_delay {*}$scan -min 0    [all_outputs]
