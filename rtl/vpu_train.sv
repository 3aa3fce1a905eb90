// ============================================================================
// vpu_train.sv
// Training lanes, bank write buffers and table walk
// ============================================================================

module vpu_train
  import vpu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  // Candidates above the low word, the sent flag and the provider only
  // matter to validation.
  /* verilator lint_off UNUSEDSIGNAL */
  input  validation_t [PORTS-1:0]    validation,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       train_enable,
  input  logic                       stride_enable,
  input  logic                       context_enable,
  output bank_write_t [BANKS-1:0]    table_write,
  output logic                       walk_done,
  output logic [1:0]                 train_drop_count
);

  localparam int BUFFER_DEPTH = 4;

  // A context tag miss with confidence left keeps the resident tag, which no
  // queue entry holds, so the tag and confidence fields are masked apart.
  typedef struct packed {
    logic [ROW_BITS-1:0]   row;
    logic [VALUE_BITS-1:0] value;
    logic                  write_stride;
    logic                  write_context_value;
    logic                  write_context_tag;
    logic                  write_context_confidence;
    logic [VALUE_BITS-1:0] metadata;
  } buffer_entry_t;

  // ==========================================================================
  // Table walk
  // ==========================================================================

  logic [ROW_BITS-1:0] walk_row;
  logic                walk_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_row  <= '0;
      walk_done <= 1'b0;
    end else if (!walk_done) begin
      walk_row  <= walk_row + 1'b1;
      walk_done <= &walk_row;
    end
  end

  assign walk_active = !walk_done && !reset;

  // ==========================================================================
  // Training rules
  // ==========================================================================

  logic [PORTS-1:0] lane_train;
  buffer_entry_t    lane_entry [PORTS];

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    queue_entry_t           entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [STRIDE_BITS-1:0] learned_stride;
    logic [STRIDE_BITS-1:0] stride_field;
    logic [CONF_BITS-1:0]   stride_confidence;
    logic [CONF_BITS-1:0]   context_confidence;
    logic                   resident_empty;
    for (int port = 0; port < PORTS; port++) begin
      entry = validation[port].entry;
      lane_train[port] = validation[port].valid && train_enable && walk_done && (stride_enable || context_enable);

      // Stride component
      learned_stride = validation[port].value[STRIDE_BITS-1:0] - entry.stride_candidate[STRIDE_BITS-1:0] + entry.stride;
      if (!entry.stride_hit) begin
        stride_field      = '0;
        stride_confidence = '0;
      end else if (validation[port].stride_match) begin
        stride_field      = entry.stride;
        stride_confidence = (entry.stride_confidence == '1) ? entry.stride_confidence : entry.stride_confidence + 1'b1;
      end else begin
        stride_field      = learned_stride;
        stride_confidence = '0;
      end

      // Context component
      resident_empty = entry.context_confidence == '0;
      if (!entry.context_hit) begin
        context_confidence = resident_empty ? '0 : entry.context_confidence - 1'b1;
      end else if (validation[port].context_match) begin
        context_confidence = (entry.context_confidence == '1) ? entry.context_confidence : entry.context_confidence + 1'b1;
      end else begin
        context_confidence = '0;
      end

      lane_entry[port].row                      = entry.row;
      lane_entry[port].value                    = validation[port].value;
      lane_entry[port].write_stride             = stride_enable;
      lane_entry[port].write_context_confidence = context_enable;
      lane_entry[port].write_context_tag        = context_enable && (entry.context_hit || resident_empty);
      lane_entry[port].write_context_value      = context_enable && (entry.context_hit ? !validation[port].context_match : resident_empty);
      lane_entry[port].metadata                 = '0;
      lane_entry[port].metadata[META_STRIDE_LSB +: STRIDE_BITS]    = stride_field;
      lane_entry[port].metadata[META_PC_TAG_LSB +: TAG_BITS]       = entry.pc_tag;
      lane_entry[port].metadata[META_STRIDE_CONF_LSB +: CONF_BITS] = stride_confidence;
      lane_entry[port].metadata[META_CTX_TAG_LSB +: TAG_BITS]      = entry.context_tag;
      lane_entry[port].metadata[META_CTX_CONF_LSB +: CONF_BITS]    = context_confidence;
    end
  end

  // ==========================================================================
  // Update registers
  // ==========================================================================

  logic [PORTS-1:0] update_valid;
  logic [1:0]       update_bank  [PORTS];
  buffer_entry_t    update_entry [PORTS];

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= '0;
    end else begin
      update_valid <= lane_train;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (lane_train[port]) begin
        update_bank[port]  <= validation[port].entry.bank;
        update_entry[port] <= lane_entry[port];
      end
    end
  end

  // ==========================================================================
  // Write buffer accept
  // ==========================================================================

  logic [2:0]       count         [BANKS];
  logic [1:0]       write_pointer [BANKS];
  logic [1:0]       read_pointer  [BANKS];
  logic [BANKS-1:0] drain;
  logic [1:0]       pushed        [BANKS];
  logic [PORTS-1:0] slot_lane     [BANKS][BUFFER_DEPTH];
  logic [PORTS-1:0] accepted;

  // Space counts the slot that drains this cycle; lower ports go first
  always_comb begin
    logic [2:0]       space;
    logic [1:0]       rank;
    logic [1:0]       slot;
    logic [PORTS-1:0] aimed;
    accepted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      drain[bank]  = count[bank] != '0;
      space        = 3'(BUFFER_DEPTH) - count[bank] + 3'(drain[bank]);
      rank         = '0;
      pushed[bank] = '0;
      for (int slot_index = 0; slot_index < BUFFER_DEPTH; slot_index++) begin
        slot_lane[bank][slot_index] = '0;
      end
      for (int port = 0; port < PORTS; port++) begin
        aimed[port] = update_valid[port] && (update_bank[port] == 2'(bank));
        slot = write_pointer[bank] + rank;
        if (aimed[port] && (3'(rank) < space)) begin
          accepted[port]              = 1'b1;
          slot_lane[bank][slot][port] = 1'b1;
          pushed[bank]                = pushed[bank] + 1'b1;
        end
        rank = rank + 2'(aimed[port]);
      end
    end
  end

  // Dropped updates per cycle
  always_ff @(posedge clk) begin
    logic [PORTS-1:0] dropped;
    dropped = update_valid & ~accepted;
    if (reset) begin
      train_drop_count <= '0;
    end else begin
      train_drop_count <= 2'(dropped[0]) + 2'(dropped[1]) + 2'(dropped[2]);
    end
  end

  // ==========================================================================
  // Write buffers
  // ==========================================================================

  buffer_entry_t slot_entry [BANKS][BUFFER_DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        count[bank]         <= '0;
        write_pointer[bank] <= '0;
        read_pointer[bank]  <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        count[bank]         <= count[bank] - 3'(drain[bank]) + 3'(pushed[bank]);
        write_pointer[bank] <= write_pointer[bank] + pushed[bank];
        read_pointer[bank]  <= read_pointer[bank] + 2'(drain[bank]);
      end
    end
  end

  buffer_entry_t slot_input [BANKS][BUFFER_DEPTH];

  // One-hot lane select into each slot
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot_index = 0; slot_index < BUFFER_DEPTH; slot_index++) begin
        slot_input[bank][slot_index] = '0;
        for (int port = 0; port < PORTS; port++) begin
          if (slot_lane[bank][slot_index][port]) begin
            slot_input[bank][slot_index] = slot_input[bank][slot_index] | update_entry[port];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot_index = 0; slot_index < BUFFER_DEPTH; slot_index++) begin
        if (|slot_lane[bank][slot_index]) begin
          slot_entry[bank][slot_index] <= slot_input[bank][slot_index];
        end
      end
    end
  end

  // ==========================================================================
  // Bank write ports
  // ==========================================================================

  always_comb begin
    buffer_entry_t head;
    for (int bank = 0; bank < BANKS; bank++) begin
      head = slot_entry[bank][read_pointer[bank]];
      if (walk_active) begin
        table_write[bank].valid          = 1'b1;
        table_write[bank].row            = walk_row;
        table_write[bank].last_data      = '0;
        table_write[bank].last_enable    = 1'b1;
        table_write[bank].context_data   = '0;
        table_write[bank].context_enable = 1'b1;
        table_write[bank].meta_data      = '0;
        table_write[bank].meta_mask      = '1;
        table_write[bank].meta_enable    = 1'b1;
      end else begin
        table_write[bank].valid          = drain[bank];
        table_write[bank].row            = head.row;
        table_write[bank].last_data      = head.value;
        table_write[bank].last_enable    = drain[bank] && head.write_stride;
        table_write[bank].context_data   = head.value;
        table_write[bank].context_enable = drain[bank] && head.write_context_value;
        table_write[bank].meta_data      = head.metadata;
        table_write[bank].meta_mask      = {{CONF_BITS{head.write_context_confidence}},
                                            {TAG_BITS{head.write_context_tag}},
                                            {META_STRIDE_FIELDS{head.write_stride}}};
        table_write[bank].meta_enable    = drain[bank] && (head.write_stride || head.write_context_confidence);
      end
    end
  end

endmodule
