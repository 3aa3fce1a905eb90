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

# Feed points: the ends of the M7 straps on the north and south die edges,
# written by flow/power_sources.py from the final DEF of run 02. They move
# with the grid, so the script is run again after each change of it.
[power]
mode = "func"
sources.VDD = [
  ["M7", 9.160, 0.100], ["M7", 16.840, 0.100], ["M7", 24.520, 0.100], ["M7", 32.200, 0.100],
  ["M7", 39.880, 0.100], ["M7", 47.560, 0.100], ["M7", 55.240, 0.100], ["M7", 62.920, 0.100],
  ["M7", 70.600, 0.100], ["M7", 78.280, 0.100], ["M7", 85.960, 0.100], ["M7", 93.640, 0.100],
  ["M7", 101.320, 0.100], ["M7", 109.000, 0.100], ["M7", 116.680, 0.100], ["M7", 124.360, 0.100],
  ["M7", 132.040, 0.100], ["M7", 139.720, 0.100], ["M7", 147.400, 0.100], ["M7", 155.080, 0.100],
  ["M7", 162.760, 0.100], ["M7", 170.440, 0.100], ["M7", 178.120, 0.100], ["M7", 185.800, 0.100],
  ["M7", 193.480, 0.100], ["M7", 201.160, 0.100], ["M7", 208.840, 0.100], ["M7", 9.160, 110.060],
  ["M7", 16.840, 110.060], ["M7", 24.520, 110.060], ["M7", 32.200, 110.060], ["M7", 39.880, 110.060],
  ["M7", 47.560, 110.060], ["M7", 55.240, 110.060], ["M7", 62.920, 110.060], ["M7", 70.600, 110.060],
  ["M7", 78.280, 110.060], ["M7", 85.960, 110.060], ["M7", 93.640, 110.060], ["M7", 101.320, 110.060],
  ["M7", 109.000, 110.060], ["M7", 116.680, 110.060], ["M7", 124.360, 110.060], ["M7", 132.040, 110.060],
  ["M7", 139.720, 110.060], ["M7", 147.400, 110.060], ["M7", 155.080, 110.060], ["M7", 162.760, 110.060],
  ["M7", 170.440, 110.060], ["M7", 178.120, 110.060], ["M7", 185.800, 110.060], ["M7", 193.480, 110.060],
  ["M7", 201.160, 110.060], ["M7", 208.840, 110.060],
]
sources.VSS = [
  ["M7", 5.320, 0.100], ["M7", 13.000, 0.100], ["M7", 20.680, 0.100], ["M7", 28.360, 0.100],
  ["M7", 36.040, 0.100], ["M7", 43.720, 0.100], ["M7", 51.400, 0.100], ["M7", 59.080, 0.100],
  ["M7", 66.760, 0.100], ["M7", 74.440, 0.100], ["M7", 82.120, 0.100], ["M7", 89.800, 0.100],
  ["M7", 97.480, 0.100], ["M7", 105.160, 0.100], ["M7", 112.840, 0.100], ["M7", 120.520, 0.100],
  ["M7", 128.200, 0.100], ["M7", 135.880, 0.100], ["M7", 143.560, 0.100], ["M7", 151.240, 0.100],
  ["M7", 158.920, 0.100], ["M7", 166.600, 0.100], ["M7", 174.280, 0.100], ["M7", 181.960, 0.100],
  ["M7", 189.640, 0.100], ["M7", 197.320, 0.100], ["M7", 205.000, 0.100], ["M7", 212.680, 0.100],
  ["M7", 5.320, 110.060], ["M7", 13.000, 110.060], ["M7", 20.680, 110.060], ["M7", 28.360, 110.060],
  ["M7", 36.040, 110.060], ["M7", 43.720, 110.060], ["M7", 51.400, 110.060], ["M7", 59.080, 110.060],
  ["M7", 66.760, 110.060], ["M7", 74.440, 110.060], ["M7", 82.120, 110.060], ["M7", 89.800, 110.060],
  ["M7", 97.480, 110.060], ["M7", 105.160, 110.060], ["M7", 112.840, 110.060], ["M7", 120.520, 110.060],
  ["M7", 128.200, 110.060], ["M7", 135.880, 110.060], ["M7", 143.560, 110.060], ["M7", 151.240, 110.060],
  ["M7", 158.920, 110.060], ["M7", 166.600, 110.060], ["M7", 174.280, 110.060], ["M7", 181.960, 110.060],
  ["M7", 189.640, 110.060], ["M7", 197.320, 110.060], ["M7", 205.000, 110.060], ["M7", 212.680, 110.060],
]
