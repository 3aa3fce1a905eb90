# ============================================================================
# far_sinks.sdc
# Clocks of the far-sink clock tree case
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_divider_gate/GCLK]
set_input_delay 0 -clock core_clk [get_ports enable]
