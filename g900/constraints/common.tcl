# ============================================================================
# common.tcl
# Speed grade 900: port environment and budgets
# ============================================================================

# Sourced by the grade's modes after the clocks and the case analysis, with
# core_period and axi_period set (ps). Each budget keeps its share of the
# period at 800 MHz, because the logic outside the block moves with the
# core's clock. Times in ps, capacitances in fF.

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

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

# Lookup, west edge
set lookup_inputs [get_ports {lk_valid* lk_pc* lk_ghist* lk_ptag* lk_rob*}]
set_input_delay  {*}$core -max [expr {0.448 * $core_period}] $lookup_inputs
set_input_delay  {*}$core -min 0                              $lookup_inputs
set_output_delay {*}$core -max [expr {0.552 * $core_period}] [get_ports lk_ready]
set_output_delay {*}$core -min 0                              [get_ports lk_ready]

# Early write, north edge
set early_write_outputs [get_ports {ew_valid* ew_ptag* ew_value*}]
set_output_delay {*}$core -max [expr {0.500 * $core_period}] $early_write_outputs
set_output_delay {*}$core -min 0                              $early_write_outputs

# Validation, east edge
set validation_inputs [get_ports {vl_valid* vl_rob* vl_value* vl_squash_valid vl_squash_rob* vl_retire_valid vl_retire_rob*}]
set_input_delay  {*}$core -max [expr {0.544 * $core_period}] $validation_inputs
set_input_delay  {*}$core -min 0                              $validation_inputs

# Flush, east edge
set flush_outputs [get_ports {fl_valid fl_rob*}]
set_output_delay {*}$core -max [expr {0.400 * $core_period}] $flush_outputs
set_output_delay {*}$core -min 0                              $flush_outputs

# AXI clock phase, southwest corner
set_output_delay {*}$core -max [expr {0.500 * $core_period}] [get_ports axi_phase]
set_output_delay {*}$core -min 0                              [get_ports axi_phase]

# Test ports, south edge
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$core -max [expr {0.500 * $core_period}] $test_inputs
set_input_delay  {*}$core -min 0                              $test_inputs
set_output_delay {*}$core -max [expr {0.500 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0                              [get_ports scan_out*]

# ----------------------------------------------------------------------------
# axi_clk interface
# ----------------------------------------------------------------------------

set axi [at_mean_arrival axi_clk]

# AXI4-Lite slave, south edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay  {*}$axi -max [expr {0.400 * $axi_period}] $axi_inputs
set_input_delay  {*}$axi -min 0                             $axi_inputs
set_output_delay {*}$axi -max [expr {0.400 * $axi_period}] $axi_outputs
set_output_delay {*}$axi -min 0                             $axi_outputs

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# rst_n has no clock outside the block and is caught by the two-flop
# synchronizer beside its pin. The input delay of 0 only gives the timer a
# start for the bound below, so that the first stage is not reported as
# unconstrained.
set_input_delay 0 -clock core_clk [get_ports rst_n]

# The raw reset wire is bounded to one core_clk period with clock latency
# ignored, so that the first stage keeps its full cycle to resolve.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# The release of rst_n may fall on either core_clk edge by design, so the
# raw input has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
