# ============================================================================
# vpu_spare.toml
# Sign-off configuration of release 1.2 with spare cells
# ============================================================================

include = ["signoff/vpu_spare.limits.toml", "signoff/vpu_common.toml"]
design  = "$eco1_src/design.json"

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

# Release 1.2's patched sources and synthesis, and the layout with spares
[vars]
eco1_src = "build/eco1/src"
results  = "build/flow/results/asap7/vpu/spare"

[files]
synth = "build/eco1/synth/vpu.v"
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
files     = ["$eco1_src/tb/vpu_tb_pkg.sv", "$eco1_src/tb/vpu_tb_core.sv", "tests/benches/vpu_train_flood_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+test=enables +seed=1"]

# ----------------------------------------------------------------------------
# Frozen: the spares against the release-1.2 layout
# ----------------------------------------------------------------------------

# The start is release 1.2's routed and filled layout. Every cell of it
# keeps its place and connections, and the tree its cells, places and
# sinks. The spare and tie cells and their tie nets are new.
[frozen]
start  = "build/spare/start/vpu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "the spare and tie cells and their tie nets are added to the release-1.2 layout"

# ----------------------------------------------------------------------------
# Own targets of the spare stage
# ----------------------------------------------------------------------------

# The stage's grid gives 57 clusters of 13 cells (the plan, section on spare
# cells). Filler cells are not counted by sign-off.
[[goal]]
figure = "cells_added"
min = 741
max = 741

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 57 tie nets, and no release net
[[goal]]
figure = "nets_rerouted"
max = 57
