# ============================================================================
# vpu_g900.toml
# Sign-off configuration of the vpu block, speed grade 900
# ============================================================================

include = ["signoff/vpu_g900.limits.toml", "signoff/vpu_common.toml"]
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

# The grade's copy of the sources (release 1.2's, at 1.111 ns) and its
# layout. Other folders can be judged with -D g900_src=FOLDER and
# -D results=FOLDER.
[vars]
g900_src = "build/g900/src"
results  = "build/g900/flow/results/asap7/vpu/g900"

[files]
synth = "$results/1_2_yosys.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen: the outline and pins of release 1.2
# ----------------------------------------------------------------------------

# The grade drops into release 1.2's place on the die. Its cells are placed
# anew, so placement and the clock tree are not compared; the floorplan
# check holds the macros to release 1.2's names, places and orientations.
[frozen]
start = "build/g900/start/vpu.def"
keep  = ["ports", "pins", "pin_order", "outline"]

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
