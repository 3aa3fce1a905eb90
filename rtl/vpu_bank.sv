// ============================================================================
// vpu_bank.sv
// Table bank: macros, stride add, compares, provider select
// ============================================================================

module vpu_bank
  import vpu_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  // The lane number is not needed past steering.
  /* verilator lint_off UNUSEDSIGNAL */
  input  lookup_request_t        request,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   squash_valid,
  input  logic [ROB_BITS-1:0]    squash_rob,
  input  logic                   predict_enable,
  input  logic                   stride_enable,
  input  logic                   context_enable,
  input  logic [CONF_BITS-1:0]   stride_threshold,
  input  logic [CONF_BITS-1:0]   context_threshold,
  input  bank_write_t            table_write,
  input  logic                   grant,
  output logic                   allocation_request,
  output queue_entry_t           allocation_entry,
  output logic                   ew_valid,
  output logic [PTAG_BITS-1:0]   ew_ptag,
  output logic [VALUE_BITS-1:0]  ew_value,
  output logic                   prediction_count
);

  // ==========================================================================
  // Macros and clock gates
  // ==========================================================================

  logic                  read_request;
  logic                  read_clock;
  logic                  write_clock;
  logic [VALUE_BITS-1:0] last_word;
  logic [VALUE_BITS-1:0] context_word;
  logic [VALUE_BITS-1:0] meta_word;

  assign read_request = request.valid && request.eligible;

  vpu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  vpu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (table_write.valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  vpu_sram_128x64 u_sram_last (
    .read_clk     (read_clock),
    .read_enable  (read_request),
    .read_addr    (request.row),
    .read_data    (last_word),
    .write_clk    (write_clock),
    .write_enable (table_write.last_enable),
    .write_addr   (table_write.row),
    .write_data   (table_write.last_data),
    .write_mask   ({VALUE_BITS{1'b1}})
  );

  vpu_sram_128x64 u_sram_context (
    .read_clk     (read_clock),
    .read_enable  (read_request),
    .read_addr    (request.row),
    .read_data    (context_word),
    .write_clk    (write_clock),
    .write_enable (table_write.context_enable),
    .write_addr   (table_write.row),
    .write_data   (table_write.context_data),
    .write_mask   ({VALUE_BITS{1'b1}})
  );

  vpu_sram_128x64 u_sram_meta (
    .read_clk     (read_clock),
    .read_enable  (read_request),
    .read_addr    (request.row),
    .read_data    (meta_word),
    .write_clk    (write_clock),
    .write_enable (table_write.meta_enable),
    .write_addr   (table_write.row),
    .write_data   (table_write.meta_data),
    .write_mask   (table_write.meta_mask)
  );

  // ==========================================================================
  // Stage 1 registers
  // ==========================================================================

  logic                 valid_1;
  logic [ROW_BITS-1:0]  row_1;
  logic [TAG_BITS-1:0]  pc_tag_1;
  logic [TAG_BITS-1:0]  context_tag_1;
  logic [PTAG_BITS-1:0] ptag_1;
  logic [ROB_BITS-1:0]  rob_1;
  logic                 kill_1;

  // An ineligible lookup reads nothing, so it stops here
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      row_1         <= request.row;
      pc_tag_1      <= request.pc_tag;
      context_tag_1 <= request.context_tag;
      ptag_1        <= request.ptag;
      rob_1         <= request.rob;
    end
  end

  assign kill_1 = squash_valid && younger_or_equal(rob_1, squash_rob);

  // ==========================================================================
  // Stride add and tag compares
  // ==========================================================================

  logic [STRIDE_BITS-1:0] stride_read;
  logic [VALUE_BITS-1:0]  stride_sum;
  logic                   stride_hit_read;
  logic                   context_hit_read;

  assign stride_read      = meta_word[META_STRIDE_LSB +: STRIDE_BITS];
  assign stride_sum       = last_word + {{(VALUE_BITS-STRIDE_BITS){stride_read[STRIDE_BITS-1]}}, stride_read};
  assign stride_hit_read  = meta_word[META_PC_TAG_LSB +: TAG_BITS] == pc_tag_1;
  assign context_hit_read = meta_word[META_CTX_TAG_LSB +: TAG_BITS] == context_tag_1;

  // ==========================================================================
  // Stage 2 registers
  // ==========================================================================

  logic                   valid_2;
  logic [VALUE_BITS-1:0]  stride_candidate_2;
  logic [VALUE_BITS-1:0]  context_candidate_2;
  logic                   stride_hit_2;
  logic                   context_hit_2;
  logic [CONF_BITS-1:0]   stride_confidence_2;
  logic [CONF_BITS-1:0]   context_confidence_2;
  logic [STRIDE_BITS-1:0] stride_2;
  logic [ROW_BITS-1:0]    row_2;
  logic [TAG_BITS-1:0]    pc_tag_2;
  logic [TAG_BITS-1:0]    context_tag_2;
  logic [PTAG_BITS-1:0]   ptag_2;
  logic [ROB_BITS-1:0]    rob_2;
  logic                   kill_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1 && !kill_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      stride_candidate_2   <= stride_sum;
      context_candidate_2  <= context_word;
      stride_hit_2         <= stride_hit_read;
      context_hit_2        <= context_hit_read;
      stride_confidence_2  <= meta_word[META_STRIDE_CONF_LSB +: CONF_BITS];
      context_confidence_2 <= meta_word[META_CTX_CONF_LSB +: CONF_BITS];
      stride_2             <= stride_read;
      row_2                <= row_1;
      pc_tag_2             <= pc_tag_1;
      context_tag_2        <= context_tag_1;
      ptag_2               <= ptag_1;
      rob_2                <= rob_1;
    end
  end

  assign kill_2 = squash_valid && younger_or_equal(rob_2, squash_rob);

  // ==========================================================================
  // Provider select and allocation
  // ==========================================================================

  logic                  context_provides;
  logic                  stride_provides;
  logic [1:0]            provider;
  logic                  predicted;
  logic                  sent;
  logic [VALUE_BITS-1:0] predicted_value;

  assign context_provides = context_hit_2 && context_enable && (context_confidence_2 >= context_threshold);
  assign stride_provides  = stride_hit_2 && stride_enable && (stride_confidence_2 >= stride_threshold);

  always_comb begin
    if (context_provides) begin
      provider = PROVIDER_CONTEXT;
    end else if (stride_provides) begin
      provider = PROVIDER_STRIDE;
    end else begin
      provider = PROVIDER_NONE;
    end
  end

  assign predicted_value    = context_provides ? context_candidate_2 : stride_candidate_2;
  assign allocation_request = valid_2 && !kill_2;
  assign predicted          = allocation_request && (context_provides || stride_provides) && predict_enable;
  assign sent               = grant && predicted;

  always_comb begin
    allocation_entry                    = '0;
    allocation_entry.valid              = allocation_request;
    allocation_entry.rob                = rob_2;
    // The queue writes only a granted entry, so the late grant stays out of it
    allocation_entry.sent               = predicted;
    allocation_entry.provider           = provider;
    allocation_entry.stride_hit         = stride_hit_2;
    allocation_entry.context_hit        = context_hit_2;
    allocation_entry.stride_candidate   = stride_candidate_2;
    allocation_entry.context_candidate  = context_candidate_2;
    allocation_entry.stride             = stride_2;
    allocation_entry.bank               = 2'(BANK);
    allocation_entry.row                = row_2;
    allocation_entry.stride_confidence  = stride_confidence_2;
    allocation_entry.context_confidence = context_confidence_2;
    allocation_entry.pc_tag             = pc_tag_2;
    allocation_entry.context_tag        = context_tag_2;
  end

  // ==========================================================================
  // Early write and prediction event
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      ew_valid <= 1'b0;
    end else begin
      ew_valid <= sent;
    end
  end

  // Prediction counter event
  assign prediction_count = ew_valid;

  // Loaded without the late grant; they matter only with ew_valid
  always_ff @(posedge clk) begin
    if (predicted) begin
      ew_ptag  <= ptag_2;
      ew_value <= predicted_value;
    end
  end

endmodule
