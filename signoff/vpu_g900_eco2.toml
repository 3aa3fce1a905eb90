# ============================================================================
# vpu_g900_eco2.toml
# Sign-off configuration of engineering change 2 in metal on speed grade 900
# ============================================================================

include = ["signoff/vpu_g900_eco2.limits.toml", "signoff/vpu_common.toml"]
design  = "$g900_eco2_src/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["g900/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["g900/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

# The grade's change-2 copy (change 1's and change 2's patches, at
# 1.111 ns), its synthesis with the grade's constraints, and the grade's
# layout changed in metal on its spare-cell base
[vars]
g900_eco2_src = "build/g900/eco2/src"
results       = "build/g900/flow/results/asap7/vpu/eco2"

[files]
synth = "build/g900/eco2/synth/vpu.v"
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
files     = ["$g900_eco2_src/tb/vpu_tb_pkg.sv", "$g900_eco2_src/tb/vpu_tb_core.sv", "tests/benches/vpu_train_flood_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+test=enables +seed=1"]

# ----------------------------------------------------------------------------
# Frozen: the change against the grade's spare-cell layout
# ----------------------------------------------------------------------------

# Every cell stays as it is, fill included, and M1 and every layer from V4
# up keep each shape. The change's wires lie on M2 to M4 and V1 to V3.
# Sign-off counts a via by every layer that it touches, so the VIA12 vias
# of the change's own 21 nets on the cells' M1 pins read as M1 changes.
# Their M1 enclosures lie inside the pins, and the merged M1 of the GDS is
# unchanged (make check-mask-changes). Those nets are listed below, as the
# change's plan names them: the old data nets of the six flops, the two
# reset nets that the spare buffers read, the new nets (eco2_*) and the tie
# nets of the clusters used.
[frozen]
start  = "build/g900/eco2/start/vpu.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7"]
except = ["_018799_", "_018800_", "_018801_", "_018918_", "_018919_", "_018920_", "net5029", "net8548",
          "eco2_*", "spare_1_low", "spare_2_low", "spare_3_low", "spare_13_low", "spare_22_low"]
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

# The change's own nets as the change's plan lists them on the grade: the
# six old data nets, the two reset nets, the two buffered reset nets, the
# six new nets to the flops and the tie nets of the five clusters whose
# spares are used
[[goal]]
figure = "nets_rerouted"
max = 21
