// ============================================================================
// vpu_validate.sv
// Writeback compare, oldest mismatch select and flush
// ============================================================================

module vpu_validate
  import vpu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  input  logic        [PORTS-1:0]              vl_valid,
  input  logic        [PORTS*ROB_BITS-1:0]     vl_rob,
  input  logic        [PORTS*VALUE_BITS-1:0]   vl_value,
  input  logic                                 vl_squash_valid,
  input  logic        [ROB_BITS-1:0]           vl_squash_rob,
  input  logic                                 vl_retire_valid,
  input  logic        [ROB_BITS-1:0]           vl_retire_rob,

  output logic        [PORTS-1:0]              wb_valid,
  output logic        [PORTS-1:0][ROB_BITS-1:0] wb_rob,
  output logic                                 squash_valid,
  output logic        [ROB_BITS-1:0]           squash_rob,
  output logic                                 retire_valid,
  output logic        [ROB_BITS-1:0]           retire_rob,

  input  logic        [PORTS-1:0]              read_hit,
  input  queue_entry_t [PORTS-1:0]             read_entry,

  output validation_t [PORTS-1:0]              validation,

  output logic                                 fl_valid,
  output logic        [ROB_BITS-1:0]           fl_rob,

  output logic        [1:0]                    hit_count,
  output logic                                 flush_count
);

  // Entry fields that training needs after the compare
  typedef struct packed {
    logic [ROB_BITS-1:0]    rob;
    logic                   stride_hit;
    logic                   context_hit;
    logic [VALUE_BITS-1:0]  stride_candidate;
    logic [STRIDE_BITS-1:0] stride;
    logic [1:0]             bank;
    logic [ROW_BITS-1:0]    row;
    logic [CONF_BITS-1:0]   stride_confidence;
    logic [CONF_BITS-1:0]   context_confidence;
    logic [TAG_BITS-1:0]    pc_tag;
    logic [TAG_BITS-1:0]    context_tag;
  } training_fields_t;

  // ==========================================================================
  // Stage 0: east edge input registers
  // ==========================================================================

  logic [PORTS-1:0][VALUE_BITS-1:0] wb_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid     <= '0;
      squash_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      wb_valid     <= vl_valid;
      squash_valid <= vl_squash_valid;
      retire_valid <= vl_retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (vl_valid[p]) begin
        wb_rob[p]   <= vl_rob[p*ROB_BITS +: ROB_BITS];
        wb_value[p] <= vl_value[p*VALUE_BITS +: VALUE_BITS];
      end
    end
    if (vl_squash_valid) begin
      squash_rob <= vl_squash_rob;
    end
    if (vl_retire_valid) begin
      retire_rob <= vl_retire_rob;
    end
  end

  // ==========================================================================
  // Cycle 0 to 1: compare against the queue entry
  // ==========================================================================

  logic [PORTS-1:0] stride_match;
  logic [PORTS-1:0] context_match;
  logic [PORTS-1:0] provider_match;
  logic [PORTS-1:0] correct;
  logic [PORTS-1:0] mismatch;
  logic [PORTS-1:0] squash_covers_0;
  logic [1:0]       correct_total;

  always_comb begin
    correct_total = '0;
    for (int p = 0; p < PORTS; p++) begin
      stride_match[p]  = read_entry[p].stride_candidate == wb_value[p];
      context_match[p] = read_entry[p].context_candidate == wb_value[p];
      if (read_entry[p].provider == PROVIDER_CONTEXT) begin
        provider_match[p] = context_match[p];
      end else begin
        provider_match[p] = stride_match[p];
      end
      correct[p]         = read_hit[p] & read_entry[p].sent & provider_match[p];
      mismatch[p]        = read_hit[p] & read_entry[p].sent & ~provider_match[p];
      squash_covers_0[p] = squash_valid & younger_or_equal(wb_rob[p], squash_rob);
      correct_total      = correct_total + 2'(correct[p]);
    end
  end

  // ==========================================================================
  // Stage 1 registers
  // ==========================================================================

  logic             [PORTS-1:0]             stage1_valid;
  logic             [PORTS-1:0]             flush_pending;
  logic             [PORTS-1:0][VALUE_BITS-1:0] stage1_value;
  logic             [PORTS-1:0]             stage1_stride_match;
  logic             [PORTS-1:0]             stage1_context_match;
  training_fields_t [PORTS-1:0]             stage1_fields;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid  <= '0;
      flush_pending <= '0;
      hit_count     <= '0;
    end else begin
      stage1_valid  <= read_hit;
      flush_pending <= mismatch & ~squash_covers_0;
      hit_count     <= correct_total;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (read_hit[p]) begin
        stage1_value[p]                         <= wb_value[p];
        stage1_stride_match[p]                  <= stride_match[p];
        stage1_context_match[p]                 <= context_match[p];
        stage1_fields[p].rob                    <= read_entry[p].rob;
        stage1_fields[p].stride_hit             <= read_entry[p].stride_hit;
        stage1_fields[p].context_hit            <= read_entry[p].context_hit;
        stage1_fields[p].stride_candidate       <= read_entry[p].stride_candidate;
        stage1_fields[p].stride                 <= read_entry[p].stride;
        stage1_fields[p].bank                   <= read_entry[p].bank;
        stage1_fields[p].row                    <= read_entry[p].row;
        stage1_fields[p].stride_confidence      <= read_entry[p].stride_confidence;
        stage1_fields[p].context_confidence     <= read_entry[p].context_confidence;
        stage1_fields[p].pc_tag                 <= read_entry[p].pc_tag;
        stage1_fields[p].context_tag            <= read_entry[p].context_tag;
      end
    end
  end

  // Validations to training
  // Sent, provider and the context candidate are spent in the compare and are not carried.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      validation[p].valid                    = stage1_valid[p];
      validation[p].value                    = stage1_value[p];
      validation[p].stride_match             = stage1_stride_match[p];
      validation[p].context_match            = stage1_context_match[p];
      validation[p].entry.valid              = stage1_valid[p];
      validation[p].entry.rob                = stage1_fields[p].rob;
      validation[p].entry.sent               = 1'b0;
      validation[p].entry.provider           = PROVIDER_NONE;
      validation[p].entry.stride_hit         = stage1_fields[p].stride_hit;
      validation[p].entry.context_hit        = stage1_fields[p].context_hit;
      validation[p].entry.stride_candidate   = stage1_fields[p].stride_candidate;
      validation[p].entry.context_candidate  = '0;
      validation[p].entry.stride             = stage1_fields[p].stride;
      validation[p].entry.bank               = stage1_fields[p].bank;
      validation[p].entry.row                = stage1_fields[p].row;
      validation[p].entry.stride_confidence  = stage1_fields[p].stride_confidence;
      validation[p].entry.context_confidence = stage1_fields[p].context_confidence;
      validation[p].entry.pc_tag             = stage1_fields[p].pc_tag;
      validation[p].entry.context_tag        = stage1_fields[p].context_tag;
    end
  end

  // ==========================================================================
  // Cycle 1 to 2: flush select
  // ==========================================================================

  // Squash captured at edge 1 is the stage-0 squash register now
  logic [PORTS-1:0] flush_request;
  logic [PORTS-1:0] oldest;
  logic [ROB_BITS-1:0] oldest_rob;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      flush_request[p] = flush_pending[p] & ~(squash_valid & younger_or_equal(stage1_fields[p].rob, squash_rob));
    end
  end

  // Oldest ROB index among the requests
  always_comb begin
    oldest_rob = '0;
    for (int p = 0; p < PORTS; p++) begin
      oldest[p] = flush_request[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && flush_request[q] && younger_or_equal(stage1_fields[p].rob, stage1_fields[q].rob)) begin
          oldest[p] = 1'b0;
        end
      end
      if (oldest[p]) begin
        oldest_rob = oldest_rob | stage1_fields[p].rob;
      end
    end
  end

  // ==========================================================================
  // Stage 2: flush registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      fl_valid <= 1'b0;
    end else begin
      fl_valid <= |flush_request;
    end
  end

  always_ff @(posedge clk) begin
    fl_rob <= oldest_rob;
  end

  assign flush_count = fl_valid;

endmodule
