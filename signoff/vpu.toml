# ============================================================================
# vpu.toml
# Sign-off configuration of the vpu block
# ============================================================================

include = ["signoff/vpu.limits.toml", "signoff/vpu_common.toml"]
design  = "design.json"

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

# A copy of a layout's results can be judged while the flow runs again, with
# -D results=FOLDER.
[vars]
results = "build/flow/results/asap7/vpu/base"

[files]
synth = "$results/1_2_yosys.v"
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
files     = ["tb/vpu_tb_pkg.sv", "tb/vpu_tb_core.sv", "tests/benches/vpu_train_flood_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+test=enables +seed=1"]
