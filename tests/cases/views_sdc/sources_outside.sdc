# Constraints that lean on the sign-off install and on the checkout
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 560 [get_ports {lk_valid[0]}]
set_load 4 [get_ports {ew_valid[0]}]
# port budgets as in build/views/constraints/common.tcl
