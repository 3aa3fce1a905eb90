# ============================================================================
# vpu_eco3.toml
# Sign-off configuration of engineering change 3
# ============================================================================

include = ["signoff/vpu_eco3.limits.toml", "signoff/vpu_common.toml"]
design  = "$eco3_src/design.json"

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

# Change 3's patched sources (changes 1, 2 and 3) and their synthesis, and
# the layout changed on all layers from release 1.4's
[vars]
eco3_src = "build/eco3/src"
results  = "build/flow/results/asap7/vpu/eco3"

[files]
synth = "build/eco3/synth/vpu.v"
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
files     = ["$eco3_src/tb/vpu_tb_pkg.sv", "$eco3_src/tb/vpu_tb_core.sv", "tests/benches/vpu_train_flood_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+test=enables +seed=1"]

# ----------------------------------------------------------------------------
# Planted fault: the release-1.4 retirement
# ----------------------------------------------------------------------------

# With the retirement taken out of both kills again, the bench's runs of
# the retired lookup must fail
[[fault]]
patch = "tests/faults/eco3_retire_kill_removed.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Frozen: the change against release 1.4's layout
# ----------------------------------------------------------------------------

# The start is a copy of the routed and filled release-1.4 layout. Every
# cell of it keeps its place, and the tree its cells, places and sinks. The
# change adds no register. Its cells (eco3_*) and the filler cells that it
# removes and adds change none of the kept items, and sign-off refuses a
# pattern that matches no change, so they are bounded by the goals below.
[frozen]
start  = "build/eco3/start/vpu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "engineering change 3 adds combinational cells on all layers and no register"

# ----------------------------------------------------------------------------
# Own targets of the change
# ----------------------------------------------------------------------------

# Bounds from the change's size as planned (the plan, section on
# engineering change 3): 268 cells of compare and kill logic and up to half
# as many again for repair; no start cell removed, moved or resized; the
# nets with a pin on a new cell (about 360 before repair, about 450 after)
# and the neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
