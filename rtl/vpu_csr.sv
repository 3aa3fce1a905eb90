// ============================================================================
// vpu_csr.sv
// AXI4-Lite slave, control registers and event counters
// ============================================================================

module vpu_csr (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        reset,
  input  logic        axi_phase,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Status and event counts
  input  logic        walk_done,
  input  logic [2:0]  lookup_count,
  input  logic [1:0]  conflict_count,
  input  logic [3:0]  prediction_sent,
  input  logic [2:0]  queue_full_count,
  input  logic [1:0]  hit_count,
  input  logic        flush_count,
  input  logic [1:0]  train_drop_count,

  // Control
  output logic        predict_enable,
  output logic        train_enable,
  output logic        stride_enable,
  output logic        context_enable,
  output logic [2:0]  stride_threshold,
  output logic [2:0]  context_threshold
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDR_CTRL     = 8'h00;
  localparam logic [7:0] ADDR_THRESH   = 8'h04;
  localparam logic [7:0] ADDR_STATUS   = 8'h08;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;

  localparam int COUNTERS = 7;

  localparam logic [3:0] CTRL_RESET             = 4'hF;
  localparam logic [2:0] STRIDE_THRESHOLD_RESET = 3'd3;
  localparam logic [2:0] CONTEXT_THRESHOLD_RESET = 3'd3;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Counter order: lookups, predictions, hits, flushes, queue full,
  // bank conflicts, training drops
  logic [2:0] event_count [COUNTERS];
  logic [2:0] prediction_count;

  // One early write per bank
  assign prediction_count = {2'b00, prediction_sent[0]}
                          + {2'b00, prediction_sent[1]}
                          + {2'b00, prediction_sent[2]}
                          + {2'b00, prediction_sent[3]};

  assign event_count[0] = lookup_count;
  assign event_count[1] = prediction_count;
  assign event_count[2] = {1'b0, hit_count};
  assign event_count[3] = {2'b00, flush_count};
  assign event_count[4] = queue_full_count;
  assign event_count[5] = {1'b0, conflict_count};
  assign event_count[6] = {1'b0, train_drop_count};

  // ==========================================================================
  // AXI side, on axi_clk
  // ==========================================================================

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic [7:0]  read_address_q;

  logic awready;
  logic wready;
  logic arready;
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic write_pending;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;
  logic rvalid_next;

  logic        write_error;
  logic        read_error;
  logic [31:0] read_word;

  // Ready outputs
  // The internal reset is an axi_clk register, so gating the readies with it
  // stays within the AXI budget and no handshake is taken while in reset.
  assign awready = awready_q & !reset;
  assign wready  = wready_q & !reset;
  assign arready = arready_q & !reset;

  // Handshakes
  assign aw_handshake  = s_axi_awvalid & awready;
  assign w_handshake   = s_axi_wvalid & wready;
  assign ar_handshake  = s_axi_arvalid & arready;
  assign write_pending = aw_held_q & w_held_q;

  // Next state
  assign aw_held_next = (aw_held_q | aw_handshake) & !write_pending;
  assign w_held_next  = (w_held_q | w_handshake) & !write_pending;
  assign bvalid_next  = write_pending | (bvalid_q & !s_axi_bready);
  assign rvalid_next  = ar_held_q | (rvalid_q & !s_axi_rready);

  // Handshake state
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
      arready_q <= 1'b1;
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      ar_held_q <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      awready_q <= !aw_held_next & !bvalid_next;
      wready_q  <= !w_held_next & !bvalid_next;
      arready_q <= !ar_handshake & !rvalid_next;
      aw_held_q <= aw_held_next;
      w_held_q  <= w_held_next;
      ar_held_q <= ar_handshake;
      bvalid_q  <= bvalid_next;
      rvalid_q  <= rvalid_next;
    end
  end

  // Address and data capture
  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      write_address_q <= s_axi_awaddr;
    end
    if (w_handshake) begin
      write_data_q   <= s_axi_wdata;
      write_strobe_q <= s_axi_wstrb;
    end
    if (ar_handshake) begin
      read_address_q <= s_axi_araddr;
    end
  end

  // Responses
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      bresp_q <= RESP_OKAY;
      rresp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else begin
      if (write_pending) begin
        bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (ar_held_q) begin
        rresp_q <= read_error ? RESP_SLVERR : RESP_OKAY;
        rdata_q <= read_word;
      end
    end
  end

  assign s_axi_awready = awready;
  assign s_axi_wready  = wready;
  assign s_axi_arready = arready;
  assign s_axi_bvalid  = bvalid_q & !reset;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_rvalid  = rvalid_q & !reset;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

  // ==========================================================================
  // Registers and counters, on core_clk
  // ==========================================================================

  logic [3:0]  ctrl_q;
  logic [2:0]  stride_threshold_q;
  logic [2:0]  context_threshold_q;
  logic [31:0] counter_q [COUNTERS];

  logic          write_strobe;
  logic          write_ctrl;
  logic          write_thresh;
  logic [COUNTERS-1:0] write_counter;
  logic [31:0]   write_mask;
  logic [31:0]   write_merge [COUNTERS];

  // Write decode
  assign write_ctrl   = write_address_q == ADDR_CTRL;
  assign write_thresh = write_address_q == ADDR_THRESH;

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_write_decode
    assign write_counter[i] = write_address_q == ADDR_COUNTERS + 8'(4 * i);
  end

  assign write_error = !(write_ctrl | write_thresh | (|write_counter));

  // The write applies at the core edge that coincides with the AXI edge after
  // both address and data are held, so exactly once per transfer.
  assign write_strobe = write_pending & axi_phase & !write_error;

  assign write_mask = {{8{write_strobe_q[3]}},
                       {8{write_strobe_q[2]}},
                       {8{write_strobe_q[1]}},
                       {8{write_strobe_q[0]}}};

  // Control registers
  always_ff @(posedge core_clk) begin
    if (reset) begin
      ctrl_q              <= CTRL_RESET;
      stride_threshold_q  <= STRIDE_THRESHOLD_RESET;
      context_threshold_q <= CONTEXT_THRESHOLD_RESET;
    end else begin
      if (write_strobe & write_ctrl & write_strobe_q[0]) begin
        ctrl_q <= write_data_q[3:0];
      end
      if (write_strobe & write_thresh & write_strobe_q[0]) begin
        stride_threshold_q <= write_data_q[2:0];
      end
      if (write_strobe & write_thresh & write_strobe_q[1]) begin
        context_threshold_q <= write_data_q[10:8];
      end
    end
  end

  // Counters, a write wins over the increment of its cycle
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    assign write_merge[i] = (counter_q[i] & ~write_mask) | (write_data_q & write_mask);

    always_ff @(posedge core_clk) begin
      if (reset) begin
        counter_q[i] <= '0;
      end else if (write_strobe & write_counter[i]) begin
        counter_q[i] <= write_merge[i];
      end else begin
        counter_q[i] <= counter_q[i] + 32'(event_count[i]);
      end
    end
  end

  assign predict_enable    = ctrl_q[0];
  assign train_enable      = ctrl_q[1];
  assign stride_enable     = ctrl_q[2];
  assign context_enable    = ctrl_q[3];
  assign stride_threshold  = stride_threshold_q;
  assign context_threshold = context_threshold_q;

  // ==========================================================================
  // Read mux, sampled at the AXI edge after the address handshake
  // ==========================================================================

  always_comb begin
    read_word  = '0;
    read_error = 1'b0;
    case (read_address_q)
      ADDR_CTRL: begin
        read_word[3:0] = ctrl_q;
      end
      ADDR_THRESH: begin
        read_word[2:0]  = stride_threshold_q;
        read_word[10:8] = context_threshold_q;
      end
      ADDR_STATUS: begin
        read_word[0] = walk_done;
      end
      ADDR_COUNTERS + 8'h00: begin
        read_word = counter_q[0];
      end
      ADDR_COUNTERS + 8'h04: begin
        read_word = counter_q[1];
      end
      ADDR_COUNTERS + 8'h08: begin
        read_word = counter_q[2];
      end
      ADDR_COUNTERS + 8'h0C: begin
        read_word = counter_q[3];
      end
      ADDR_COUNTERS + 8'h10: begin
        read_word = counter_q[4];
      end
      ADDR_COUNTERS + 8'h14: begin
        read_word = counter_q[5];
      end
      ADDR_COUNTERS + 8'h18: begin
        read_word = counter_q[6];
      end
      default: begin
        read_error = 1'b1;
      end
    endcase
  end

endmodule
