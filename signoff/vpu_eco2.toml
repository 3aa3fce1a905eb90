# ============================================================================
# vpu_eco2.toml
# Sign-off configuration of engineering change 2 in metal
# ============================================================================

include = ["signoff/vpu_eco2.limits.toml", "signoff/vpu_common.toml"]
design  = "$eco2_src/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

# Change 2's patched sources and their synthesis, and the layout changed in
# metal on the spare-cell base
[vars]
eco2_src = "build/eco2/src"
results  = "build/flow/results/asap7/vpu/eco2"

[files]
synth = "build/eco2/synth/vpu.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# Floods of each bank's write buffer with one-edge resets through the
# test-mode bypass, and trained rows looked up under each setting of the
# component enables, counted by coverage and mutants
[[extra_bench]]
top       = "vpu_train_flood_tb"
files     = ["$eco2_src/tb/vpu_tb_pkg.sv", "$eco2_src/tb/vpu_tb_core.sv", "tests/benches/vpu_train_flood_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+test=enables +seed=1"]

# ----------------------------------------------------------------------------
# Frozen: the change against the spare-cell layout
# ----------------------------------------------------------------------------

# Every cell stays as it is, fill included, and M1 and every layer from V4
# up keep each shape. The change's wires lie on M2 to M4 and V1 to V3.
# Sign-off counts a via by every layer that it touches, so the VIA12 vias
# of the change's own 20 nets on the cells' M1 pins read as M1 changes.
# Their M1 enclosures lie inside the pins, and the merged M1 of the GDS is
# unchanged (make check-mask-changes). Those nets are listed below, as the
# change's plan names them: the old data nets of the six flops, the two
# reset nets that the spare buffers read, the new nets (eco2_*) and the tie
# nets of the clusters used.
[frozen]
start  = "build/eco2/start/vpu.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7"]
except = ["_017302_", "_017303_", "_017304_", "_017587_", "_017588_", "_017589_", "net8777", "net8778",
          "eco2_*", "spare_0_low", "spare_1_low", "spare_2_low", "spare_13_low"]
reason = "engineering change 2 is made in metal with spare cells, on M2 to M4; its own nets' VIA12 vias land inside the cells' M1 pins"

# ----------------------------------------------------------------------------
# Own targets of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change's own nets as the change's plan lists them: the six old data
# nets, the two reset nets, the two buffered reset nets, the six new nets to
# the flops and the tie nets of the four clusters whose spares are used
[[goal]]
figure = "nets_rerouted"
max = 20
