# ============================================================================
# func.sdc
# Speed grade 900: functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 1111
set axi_period  [expr {2 * $core_period}]

create_clock -name core_clk -period $core_period [get_ports core_clk]

# axi_clk is core_clk passed by the divider's clock gate on every other edge,
# so it is high for one core_clk phase in each 2222 ps (master edges 1, 2, 5).
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clock_reset.u_divider_gate.u_cell/GCLK]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off, so the divider gate follows its enable and the reset
# passes the synchronizer.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports, derates and reset
# ----------------------------------------------------------------------------

source g900/constraints/common.tcl
