// ============================================================================
// vpu_lookup.sv
// Lookup registers, bank steering and tag hashing
// ============================================================================

module vpu_lookup
  import vpu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic [LANES-1:0]                  lk_valid,
  output logic                              lk_ready,
  input  logic [LANES*PC_BITS-1:0]          lk_pc,
  input  logic [LANES*GHIST_BITS-1:0]       lk_ghist,
  input  logic [LANES*PTAG_BITS-1:0]        lk_ptag,
  input  logic [LANES*ROB_BITS-1:0]         lk_rob,
  input  logic                              walk_done,
  output lookup_request_t [BANKS-1:0]       request,
  output logic [2:0]                        lookup_count,
  output logic [1:0]                        conflict_count
);

  // ==========================================================================
  // Stage 0 registers
  // ==========================================================================

  logic [LANES-1:0]      lane_valid;
  logic [PC_BITS-1:0]    lane_pc    [LANES];
  logic [GHIST_BITS-1:0] lane_ghist [LANES];
  logic [PTAG_BITS-1:0]  lane_ptag  [LANES];
  logic [ROB_BITS-1:0]   lane_rob   [LANES];
  logic [LANES-1:0]      accepted;

  assign accepted = lk_valid & {LANES{lk_ready}};

  // Ready falls only in reset
  // The internal reset is already a register, so no lookup is taken in reset.
  assign lk_ready = !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= accepted;
    end
  end

  // Lane data, loaded only for a presented lookup
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lk_valid[lane]) begin
        lane_pc[lane]    <= lk_pc[lane*PC_BITS +: PC_BITS];
        lane_ghist[lane] <= lk_ghist[lane*GHIST_BITS +: GHIST_BITS];
        lane_ptag[lane]  <= lk_ptag[lane*PTAG_BITS +: PTAG_BITS];
        lane_rob[lane]   <= lk_rob[lane*ROB_BITS +: ROB_BITS];
      end
    end
  end

  // Accepted lanes per cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_count <= '0;
    end else begin
      lookup_count <= 3'(accepted[0]) + 3'(accepted[1]) + 3'(accepted[2]) + 3'(accepted[3]);
    end
  end

  // ==========================================================================
  // Tag hashes
  // ==========================================================================

  logic [TAG_BITS-1:0] lane_pc_tag      [LANES];
  logic [TAG_BITS-1:0] lane_context_tag [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pc_tag[lane]      = pc_tag_of(lane_pc[lane]);
      lane_context_tag[lane] = context_tag_of(lane_pc_tag[lane], lane_ghist[lane]);
    end
  end

  // ==========================================================================
  // Steering and conflict resolution
  // ==========================================================================

  logic [LANES-1:0] aimed  [BANKS];
  logic [LANES-1:0] winner [BANKS];
  logic [LANES-1:0] served;
  logic [LANES-1:1] lost;

  // Lowest lane naming a bank wins it
  always_comb begin
    logic taken;
    served = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      taken = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        aimed[bank][lane]  = lane_valid[lane] && (lane_pc[lane][1:0] == 2'(bank));
        winner[bank][lane] = aimed[bank][lane] && !taken;
        taken              = taken || aimed[bank][lane];
      end
      served = served | winner[bank];
    end
  end

  assign lost = lane_valid[LANES-1:1] & ~served[LANES-1:1];

  // Winner's fields, one-hot AND-OR
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request[bank]          = '0;
      request[bank].valid    = |aimed[bank];
      request[bank].eligible = walk_done;
      request[bank].lane     = {winner[bank][3] | winner[bank][2], winner[bank][3] | winner[bank][1]};
      for (int lane = 0; lane < LANES; lane++) begin
        request[bank].row         |= {ROW_BITS{winner[bank][lane]}} & lane_pc[lane][8:2];
        request[bank].pc_tag      |= {TAG_BITS{winner[bank][lane]}} & lane_pc_tag[lane];
        request[bank].context_tag |= {TAG_BITS{winner[bank][lane]}} & lane_context_tag[lane];
        request[bank].ptag        |= {PTAG_BITS{winner[bank][lane]}} & lane_ptag[lane];
        request[bank].rob         |= {ROB_BITS{winner[bank][lane]}} & lane_rob[lane];
      end
    end
  end

  // Bank-conflict drops per cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      conflict_count <= '0;
    end else begin
      conflict_count <= 2'(lost[1]) + 2'(lost[2]) + 2'(lost[3]);
    end
  end

endmodule
