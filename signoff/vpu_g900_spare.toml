# ============================================================================
# vpu_g900_spare.toml
# Sign-off configuration of speed grade 900 (release 1.3) with spare cells
# ============================================================================

include = ["signoff/vpu_g900_spare.limits.toml", "signoff/vpu_common.toml"]
design  = "$g900_src/design.json"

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

# The grade's copy of the sources (release 1.2's RTL at 1.111 ns), release
# 1.3's synthesis as its layout read it, and the grade's layout with spares
[vars]
g900_src = "build/g900/src"
results  = "build/g900/flow/results/asap7/vpu/spare"

[files]
synth = "build/g900/flow/results/asap7/vpu/g900/1_2_yosys.v"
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
files     = ["$g900_src/tb/vpu_tb_pkg.sv", "$g900_src/tb/vpu_tb_core.sv", "tests/benches/vpu_train_flood_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+test=enables +seed=1"]

# ----------------------------------------------------------------------------
# Frozen: the spares against the release-1.3 layout
# ----------------------------------------------------------------------------

# The start is release 1.3's routed and filled layout. Every cell of it
# keeps its place and connections, and the tree its cells, places and
# sinks. The spare and tie cells and their tie nets are new.
[frozen]
start  = "build/g900/spare/start/vpu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "the spare and tie cells and their tie nets are added to the release-1.3 layout"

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
