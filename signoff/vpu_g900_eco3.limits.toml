# VPU block, speed grade 900, after engineering change 3 on release 1.5: the specification's limits, the same as the grade's

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # seven-layer stack: signals on M2 to M7
top_supply_layer = "M7"

# Clocks of the 900 MHz grade. The first entry that matches binds, so each
# names its mode.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# Functional port budgets, against the mean clock arrival at the registers.
# Each keeps its share of the period at 800 MHz, since the logic outside
# the block moves with the core's clock.
[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_pct = [0.0, 44.8]         # 560 ps of 1.25 ns
output_pct = [0.0, 55.2]        # lk_ready reaches rename by 44.8%

[[timing.port]]
name = ["axi_phase"]
modes = ["func"]
output_pct = [0.0, 50.0]        # against core_clk

[[timing.port]]
name = ["ew_*"]
modes = ["func"]
output_pct = [0.0, 50.0]        # 625 ps of 1.25 ns

[[timing.port]]
name = ["vl_*"]
modes = ["func"]
input_pct = [0.0, 54.4]         # 680 ps of 1.25 ns

[[timing.port]]
name = ["fl_*"]
modes = ["func"]
output_pct = [0.0, 40.0]        # 500 ps of 1.25 ns

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 40.0]         # 1.0 ns of 2.5 ns, against axi_clk
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true                 # scan outputs may be held constant outside test
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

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

# The outline of release 1.2, which the grade keeps
[[goal]]
figure = "die_area_um2"
max = 23850
