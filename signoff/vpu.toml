# ============================================================================
# vpu.toml
# Sign-off configuration of the vpu block
# ============================================================================

include = "signoff/vpu.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/vpu/base/1_2_yosys.v"
def   = "build/flow/results/asap7/vpu/base/6_final.def"
gds   = "build/flow/results/asap7/vpu/base/6_final.gds"

# ----------------------------------------------------------------------------
# Seven-layer platform
# ----------------------------------------------------------------------------

# Derived from the kit at build time without M8, M9, V7 and V8. The
# technology LEF comes first, then the cell libraries of the three flavours.
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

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
# Macros
# ----------------------------------------------------------------------------

# The kit's own model has other port names, so the project's model stands in.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test mode comes first in its own mode, because there the reset bypasses the
# synchronizer and the chains shift through the scan multiplexers.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the tester drives rst_n as a timed input on scan_clk, past the synchronizer, and scan_en selects the chains"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters only the two-flop reset synchronizer, whose output resets every other register synchronously"

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

# PLACEHOLDER feed points, to be replaced by the ends of the M7 straps on the
# north and south core edges once the floorplan and grid fix their positions.
# The values below only mark the layer and the two edges of a 200 x 100 um core.
[power]
mode = "func"
sources.VDD = [
  ["M7",  20.0,   0.0], ["M7",  60.0,   0.0], ["M7", 100.0,   0.0], ["M7", 140.0,   0.0], ["M7", 180.0,   0.0],
  ["M7",  20.0, 100.0], ["M7",  60.0, 100.0], ["M7", 100.0, 100.0], ["M7", 140.0, 100.0], ["M7", 180.0, 100.0],
]
sources.VSS = [
  ["M7",  40.0,   0.0], ["M7",  80.0,   0.0], ["M7", 120.0,   0.0], ["M7", 160.0,   0.0], ["M7", 200.0,   0.0],
  ["M7",  40.0, 100.0], ["M7",  80.0, 100.0], ["M7", 120.0, 100.0], ["M7", 160.0, 100.0], ["M7", 200.0, 100.0],
]
