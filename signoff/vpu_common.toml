# ============================================================================
# vpu_common.toml
# Settings that every vpu sign-off configuration shares
# ============================================================================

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
# written by flow/power_sources.py from the final DEF of run 06. They move
# with the grid, so the script is run again after each change of it.
[power]
mode = "func"
sources.VDD = [
  ["M7", 8.840, 0.100], ["M7", 15.880, 0.100], ["M7", 22.920, 0.100], ["M7", 29.960, 0.100],
  ["M7", 37.000, 0.100], ["M7", 44.040, 0.100], ["M7", 51.080, 0.100], ["M7", 58.120, 0.100],
  ["M7", 65.160, 0.100], ["M7", 72.200, 0.100], ["M7", 79.240, 0.100], ["M7", 86.280, 0.100],
  ["M7", 93.320, 0.100], ["M7", 100.360, 0.100], ["M7", 107.400, 0.100], ["M7", 114.440, 0.100],
  ["M7", 121.480, 0.100], ["M7", 128.520, 0.100], ["M7", 135.560, 0.100], ["M7", 142.600, 0.100],
  ["M7", 149.640, 0.100], ["M7", 156.680, 0.100], ["M7", 163.720, 0.100], ["M7", 170.760, 0.100],
  ["M7", 177.800, 0.100], ["M7", 184.840, 0.100], ["M7", 191.880, 0.100], ["M7", 198.920, 0.100],
  ["M7", 205.960, 0.100], ["M7", 213.000, 0.100], ["M7", 8.840, 108.710], ["M7", 15.880, 108.710],
  ["M7", 22.920, 108.710], ["M7", 29.960, 108.710], ["M7", 37.000, 108.710], ["M7", 44.040, 108.710],
  ["M7", 51.080, 108.710], ["M7", 58.120, 108.710], ["M7", 65.160, 108.710], ["M7", 72.200, 108.710],
  ["M7", 79.240, 108.710], ["M7", 86.280, 108.710], ["M7", 93.320, 108.710], ["M7", 100.360, 108.710],
  ["M7", 107.400, 108.710], ["M7", 114.440, 108.710], ["M7", 121.480, 108.710], ["M7", 128.520, 108.710],
  ["M7", 135.560, 108.710], ["M7", 142.600, 108.710], ["M7", 149.640, 108.710], ["M7", 156.680, 108.710],
  ["M7", 163.720, 108.710], ["M7", 170.760, 108.710], ["M7", 177.800, 108.710], ["M7", 184.840, 108.710],
  ["M7", 191.880, 108.710], ["M7", 198.920, 108.710], ["M7", 205.960, 108.710], ["M7", 213.000, 108.710],
]
sources.VSS = [
  ["M7", 5.320, 0.100], ["M7", 12.360, 0.100], ["M7", 19.400, 0.100], ["M7", 26.440, 0.100],
  ["M7", 33.480, 0.100], ["M7", 40.520, 0.100], ["M7", 47.560, 0.100], ["M7", 54.600, 0.100],
  ["M7", 61.640, 0.100], ["M7", 68.680, 0.100], ["M7", 75.720, 0.100], ["M7", 82.760, 0.100],
  ["M7", 89.800, 0.100], ["M7", 96.840, 0.100], ["M7", 103.880, 0.100], ["M7", 110.920, 0.100],
  ["M7", 117.960, 0.100], ["M7", 125.000, 0.100], ["M7", 132.040, 0.100], ["M7", 139.080, 0.100],
  ["M7", 146.120, 0.100], ["M7", 153.160, 0.100], ["M7", 160.200, 0.100], ["M7", 167.240, 0.100],
  ["M7", 174.280, 0.100], ["M7", 181.320, 0.100], ["M7", 188.360, 0.100], ["M7", 195.400, 0.100],
  ["M7", 202.440, 0.100], ["M7", 209.480, 0.100], ["M7", 5.320, 108.710], ["M7", 12.360, 108.710],
  ["M7", 19.400, 108.710], ["M7", 26.440, 108.710], ["M7", 33.480, 108.710], ["M7", 40.520, 108.710],
  ["M7", 47.560, 108.710], ["M7", 54.600, 108.710], ["M7", 61.640, 108.710], ["M7", 68.680, 108.710],
  ["M7", 75.720, 108.710], ["M7", 82.760, 108.710], ["M7", 89.800, 108.710], ["M7", 96.840, 108.710],
  ["M7", 103.880, 108.710], ["M7", 110.920, 108.710], ["M7", 117.960, 108.710], ["M7", 125.000, 108.710],
  ["M7", 132.040, 108.710], ["M7", 139.080, 108.710], ["M7", 146.120, 108.710], ["M7", 153.160, 108.710],
  ["M7", 160.200, 108.710], ["M7", 167.240, 108.710], ["M7", 174.280, 108.710], ["M7", 181.320, 108.710],
  ["M7", 188.360, 108.710], ["M7", 195.400, 108.710], ["M7", 202.440, 108.710], ["M7", 209.480, 108.710],
]
