# ============================================================================
# flow.sdc
# Speed grade 900: layout flow constraints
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

# scan_en has no case analysis here, so that placement, the clock tree and
# repair also see the scan shift paths and fix their hold at the functional
# clock. Sign-off holds it by mode.

# Test mode is held off. Left free, it opens paths from rst_n through the
# reset bypass at the functional clock, which exist in no mode, while the
# shift paths keep the same launch and capture edges either way.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports, derates and reset
# ----------------------------------------------------------------------------

source g900/constraints/common.tcl
