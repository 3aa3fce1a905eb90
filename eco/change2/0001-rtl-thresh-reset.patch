# ============================================================================
# 0001-rtl-thresh-reset.patch
# RTL: THRESH resets to 0x00000404
# ============================================================================

--- a/rtl/vpu_csr.sv
+++ b/rtl/vpu_csr.sv
@@ -61,8 +61,8 @@ module vpu_csr (
   localparam int COUNTERS = 9;
 
   localparam logic [3:0] CTRL_RESET             = 4'hF;
-  localparam logic [2:0] STRIDE_THRESHOLD_RESET = 3'd3;
-  localparam logic [2:0] CONTEXT_THRESHOLD_RESET = 3'd3;
+  localparam logic [2:0] STRIDE_THRESHOLD_RESET = 3'd4;
+  localparam logic [2:0] CONTEXT_THRESHOLD_RESET = 3'd4;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
