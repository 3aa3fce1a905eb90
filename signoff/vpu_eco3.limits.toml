# VPU block after engineering change 3 on release 1.4: the specification's limits, the same as the frozen block's

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # seven-layer stack: signals on M2 to M7
top_supply_layer = "M7"

# Clocks. The first entry that matches binds, so each names its mode.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# Functional port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.690]        # lk_ready reaches rename by 560 ps

[[timing.port]]
name = ["axi_phase"]
modes = ["func"]
output_ns = [0.0, 0.625]        # against core_clk

[[timing.port]]
name = ["ew_*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["vl_*"]
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = ["fl_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]           # against axi_clk
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true                 # scan outputs may be held constant outside test
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Scan shift: every timed port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads, every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from FIGURE lines of the testbench's workload run
[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_validations_per_cycle"
min = 3.0

[[goal]]
figure = "bench_lookup_to_early_write_cycles"
max = 5

[[goal]]
figure = "bench_writeback_to_flush_cycles"
max = 4

# Outline, from the frozen netlist: about 11,340 um2 of cells after scan
# replacement, plus macros, at 52% starting utilization give a 2:1 core of
# about 208.8 x 104.4 um. The die adds the pin margins of 4.32 um (east,
# west) and 2.16 um (north, south). The bar is that die at 51.5%, which
# leaves half a point for rounding the core to the row and track grids.
[[goal]]
figure = "die_area_um2"
max = 23850
