// ============================================================================
// vpu.sv
// Value-prediction and validation unit, top level
// ============================================================================

module vpu
  import vpu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24,
  parameter int SCAN_CHAINS = 28
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  output logic                          axi_phase,

  // Lookup, west edge
  input  logic [LANES-1:0]              lk_valid,
  output logic                          lk_ready,
  input  logic [LANES*PC_BITS-1:0]      lk_pc,
  input  logic [LANES*GHIST_BITS-1:0]   lk_ghist,
  input  logic [LANES*PTAG_BITS-1:0]    lk_ptag,
  input  logic [LANES*ROB_BITS-1:0]     lk_rob,

  // Early write, north edge
  output logic [BANKS-1:0]              ew_valid,
  output logic [BANKS*PTAG_BITS-1:0]    ew_ptag,
  output logic [BANKS*VALUE_BITS-1:0]   ew_value,

  // Validation, east edge
  input  logic [PORTS-1:0]              vl_valid,
  input  logic [PORTS*ROB_BITS-1:0]     vl_rob,
  input  logic [PORTS*VALUE_BITS-1:0]   vl_value,
  input  logic                          vl_squash_valid,
  input  logic [ROB_BITS-1:0]           vl_squash_rob,
  input  logic                          vl_retire_valid,
  input  logic [ROB_BITS-1:0]           vl_retire_rob,

  // Flush, east edge
  output logic                          fl_valid,
  output logic [ROB_BITS-1:0]           fl_rob,

  // AXI4-Lite, south edge
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [7:0]                    s_axi_awaddr,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [7:0]                    s_axi_araddr,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,

  // Test, south edge
  input  logic                          scan_en,
  input  logic                          test_mode,
  // Scan chains are stitched after placement, so the RTL leaves them open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // ==========================================================================
  // Connections
  // ==========================================================================

  // Clocks and reset
  logic reset;
  logic axi_clk;

  // Valid outputs before the reset gate
  logic [BANKS-1:0] ew_valid_q;
  logic             fl_valid_q;

  // Control
  logic                 predict_enable;
  logic                 train_enable;
  logic                 stride_enable;
  logic                 context_enable;
  logic [CONF_BITS-1:0] stride_threshold;
  logic [CONF_BITS-1:0] context_threshold;

  // Lookup to banks
  lookup_request_t [BANKS-1:0] request;
  logic            [2:0]       lookup_count;
  logic            [1:0]       conflict_count;

  // Banks to queue
  logic         [BANKS-1:0] allocation_request;
  queue_entry_t [BANKS-1:0] allocation_entry;
  logic         [BANKS-1:0] grant;
  logic         [BANKS-1:0] prediction_sent;
  logic         [2:0]       queue_full_count;

  // Validation and queue reads
  logic         [PORTS-1:0]               wb_valid;
  logic         [PORTS-1:0][ROB_BITS-1:0] wb_rob;
  logic         [PORTS-1:0]               read_hit;
  queue_entry_t [PORTS-1:0]               read_entry;
  logic                                   squash_valid;
  logic         [ROB_BITS-1:0]            squash_rob;
  logic                                   retire_valid;
  logic         [ROB_BITS-1:0]            retire_rob;
  validation_t  [PORTS-1:0]               validation;
  logic         [1:0]                     hit_count;
  logic                                   flush_count;

  // Training to banks
  bank_write_t [BANKS-1:0] table_write;
  logic                    walk_done;
  logic        [1:0]       train_drop_count;

  // ==========================================================================
  // Clock, reset and control
  // ==========================================================================

  vpu_clock_reset u_clock_reset (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset),
    .axi_clk   (axi_clk),
    .axi_phase (axi_phase)
  );

  vpu_csr u_csr (
    .core_clk          (core_clk),
    .axi_clk           (axi_clk),
    .reset             (reset),
    .axi_phase         (axi_phase),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .walk_done         (walk_done),
    .lookup_count      (lookup_count),
    .conflict_count    (conflict_count),
    .prediction_sent   (prediction_sent),
    .queue_full_count  (queue_full_count),
    .hit_count         (hit_count),
    .flush_count       (flush_count),
    .train_drop_count  (train_drop_count),
    .predict_enable    (predict_enable),
    .train_enable      (train_enable),
    .stride_enable     (stride_enable),
    .context_enable    (context_enable),
    .stride_threshold  (stride_threshold),
    .context_threshold (context_threshold)
  );

  // ==========================================================================
  // Lookup path
  // ==========================================================================

  vpu_lookup u_lookup (
    .clk            (core_clk),
    .reset          (reset),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_pc          (lk_pc),
    .lk_ghist       (lk_ghist),
    .lk_ptag        (lk_ptag),
    .lk_rob         (lk_rob),
    .walk_done      (walk_done),
    .request        (request),
    .lookup_count   (lookup_count),
    .conflict_count (conflict_count)
  );

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    vpu_bank #(
      .BANK (b)
    ) u_bank (
      .clk                (core_clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .request            (request[b]),
      .squash_valid       (squash_valid),
      .squash_rob         (squash_rob),
      .predict_enable     (predict_enable),
      .stride_enable      (stride_enable),
      .context_enable     (context_enable),
      .stride_threshold   (stride_threshold),
      .context_threshold  (context_threshold),
      .table_write        (table_write[b]),
      .grant              (grant[b]),
      .allocation_request (allocation_request[b]),
      .allocation_entry   (allocation_entry[b]),
      .ew_valid           (ew_valid_q[b]),
      .ew_ptag            (ew_ptag[b*PTAG_BITS +: PTAG_BITS]),
      .ew_value           (ew_value[b*VALUE_BITS +: VALUE_BITS]),
      .prediction_count   (prediction_sent[b])
    );
  end

  // ==========================================================================
  // Queue, validation and training
  // ==========================================================================

  vpu_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk              (core_clk),
    .reset            (reset),
    .alloc_request    (allocation_request),
    .alloc_entry      (allocation_entry),
    .grant            (grant),
    .wb_valid         (wb_valid),
    .wb_rob           (wb_rob),
    .read_hit         (read_hit),
    .read_entry       (read_entry),
    .squash_valid     (squash_valid),
    .squash_rob       (squash_rob),
    .retire_valid     (retire_valid),
    .retire_rob       (retire_rob),
    .queue_full_count (queue_full_count)
  );

  vpu_validate u_validate (
    .clk             (core_clk),
    .reset           (reset),
    .vl_valid        (vl_valid),
    .vl_rob          (vl_rob),
    .vl_value        (vl_value),
    .vl_squash_valid (vl_squash_valid),
    .vl_squash_rob   (vl_squash_rob),
    .vl_retire_valid (vl_retire_valid),
    .vl_retire_rob   (vl_retire_rob),
    .wb_valid        (wb_valid),
    .wb_rob          (wb_rob),
    .squash_valid    (squash_valid),
    .squash_rob      (squash_rob),
    .retire_valid    (retire_valid),
    .retire_rob      (retire_rob),
    .read_hit        (read_hit),
    .read_entry      (read_entry),
    .validation      (validation),
    .fl_valid        (fl_valid_q),
    .fl_rob          (fl_rob),
    .hit_count       (hit_count),
    .flush_count     (flush_count)
  );

  vpu_train u_train (
    .clk              (core_clk),
    .reset            (reset),
    .validation       (validation),
    .train_enable     (train_enable),
    .stride_enable    (stride_enable),
    .context_enable   (context_enable),
    .table_write      (table_write),
    .walk_done        (walk_done),
    .train_drop_count (train_drop_count)
  );

  // ==========================================================================
  // Valid outputs
  // ==========================================================================

  // Low in every cycle of reset, including the one that begins at its rise
  assign ew_valid = ew_valid_q & {BANKS{!reset}};
  assign fl_valid = fl_valid_q & !reset;

  // Scan outputs are driven once the chains are stitched
  assign scan_out = '0;

endmodule
