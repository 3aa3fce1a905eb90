# ============================================================================
# vpu_eco1.toml
# Sign-off configuration of the vpu block after engineering change 1
# ============================================================================

include = ["signoff/vpu_eco1.limits.toml", "signoff/vpu_common.toml"]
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

# The patched copy of the sources and the layout changed on the release-1.1
# database. Other folders can be judged with -D eco1_src=FOLDER and
# -D results=FOLDER.
[vars]
eco1_src = "build/eco1/src"
results  = "build/flow/results/asap7/vpu/eco1"

# The synthesis of the patched sources, which the changed layout must equal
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
# Frozen: the change against the release-1.1 layout
# ----------------------------------------------------------------------------

# The start is a copy of the routed and filled release-1.1 layout. Every
# cell of it keeps its place, and the tree its cells, places and sinks.
# The new registers (the VALIDATIONS and UNMATCHED counters, and the
# writeback valid of each validation port) are new sinks of the clock tree.
# The change's other cells (eco1_*) and the filler cells that it removes
# and adds change none of the kept items, and sign-off refuses a pattern
# that matches no change, so they are bounded by the goals below instead.
[frozen]
start  = "build/eco1/start/vpu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr.counter_q*[7]*", "u_csr.counter_q*[8]*", "u_validate.stage1_writeback*"]
reason = "the registers that engineering change 1 adds are new sinks of the clock tree"

# ----------------------------------------------------------------------------
# Own targets of the change
# ----------------------------------------------------------------------------

# Bounds from the change's size as planned (the plan, section on engineering
# change 1): 582 cells of logic and overlay, up to 25% more for repair, and
# the filler cells that their sites take and that fill the gaps again.
[[goal]]
figure = "cells_added"
max = 2200

[[goal]]
figure = "cells_removed"
max = 1500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
