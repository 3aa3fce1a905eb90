// ============================================================================
// vpu_tb_pkg.sv
// Reference model, port types and helpers of the testbench
// ============================================================================

package vpu_tb_pkg;

  // Queue depth of the design under test
  localparam int QUEUE_DEPTH = 24;

  localparam int LANES       = 4;
  localparam int BANKS       = 4;
  localparam int PORTS       = 3;
  localparam int ROWS        = 128;
  localparam int BUFFER_SIZE = 4;
  localparam int COUNTERS    = 7;
  localparam int WALK_ROWS   = 128;

  // Counter indices
  localparam int COUNT_LOOKUPS     = 0;
  localparam int COUNT_PREDICTIONS = 1;
  localparam int COUNT_HITS        = 2;
  localparam int COUNT_FLUSHES     = 3;
  localparam int COUNT_QUEUE_FULL  = 4;
  localparam int COUNT_CONFLICTS   = 5;
  localparam int COUNT_TRAIN_DROPS = 6;

  // Register addresses
  localparam bit [7:0] ADDR_CTRL        = 8'h00;
  localparam bit [7:0] ADDR_THRESH      = 8'h04;
  localparam bit [7:0] ADDR_STATUS      = 8'h08;
  localparam bit [7:0] ADDR_LOOKUPS     = 8'h10;
  localparam bit [7:0] ADDR_PREDICTIONS = 8'h14;
  localparam bit [7:0] ADDR_HITS        = 8'h18;
  localparam bit [7:0] ADDR_FLUSHES     = 8'h1C;
  localparam bit [7:0] ADDR_QUEUE_FULL  = 8'h20;
  localparam bit [7:0] ADDR_CONFLICTS   = 8'h24;
  localparam bit [7:0] ADDR_TRAIN_DROPS = 8'h28;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam bit [1:0] PROVIDER_NONE    = 2'd0;
  localparam bit [1:0] PROVIDER_STRIDE  = 2'd1;
  localparam bit [1:0] PROVIDER_CONTEXT = 2'd2;

  // ==========================================================================
  // Port values of one cycle
  // ==========================================================================

  typedef struct packed {
    bit                 rst_n;
    bit [3:0]           lk_valid;
    bit [3:0][45:0]     lk_pc;
    bit [3:0][15:0]     lk_ghist;
    bit [3:0][7:0]      lk_ptag;
    bit [3:0][8:0]      lk_rob;
    bit [2:0]           vl_valid;
    bit [2:0][8:0]      vl_rob;
    bit [2:0][63:0]     vl_value;
    bit                 vl_squash_valid;
    bit [8:0]           vl_squash_rob;
    bit                 vl_retire_valid;
    bit [8:0]           vl_retire_rob;
    bit                 awvalid;
    bit [7:0]           awaddr;
    bit                 wvalid;
    bit [31:0]          wdata;
    bit [3:0]           wstrb;
    bit                 bready;
    bit                 arvalid;
    bit [7:0]           araddr;
    bit                 rready;
    bit                 test_mode;
  } port_inputs_t;

  typedef struct packed {
    logic               axi_phase;
    logic               lk_ready;
    logic [3:0]         ew_valid;
    logic [3:0][7:0]    ew_ptag;
    logic [3:0][63:0]   ew_value;
    logic               fl_valid;
    logic [8:0]         fl_rob;
    logic               awready;
    logic               wready;
    logic               bvalid;
    logic [1:0]         bresp;
    logic               arready;
    logic               rvalid;
    logic [31:0]        rdata;
    logic [1:0]         rresp;
  } port_outputs_t;

  // ==========================================================================
  // Spec functions
  // ==========================================================================

  function automatic bit at_or_younger(bit [8:0] index, bit [8:0] reference);
    bit [8:0] distance;
    distance = index - reference;
    return distance < 9'd256;
  endfunction

  function automatic bit [1:0] bank_of(bit [45:0] pc);
    return pc[1:0];
  endfunction

  function automatic bit [6:0] row_of(bit [45:0] pc);
    return pc[8:2];
  endfunction

  function automatic bit [12:0] pc_tag_of(bit [45:0] pc);
    return pc[21:9] ^ pc[34:22] ^ {2'b00, pc[45:35]};
  endfunction

  function automatic bit [12:0] context_tag_of(bit [12:0] pc_tag, bit [15:0] ghist);
    return pc_tag ^ ghist[12:0] ^ {10'b0, ghist[15:13]};
  endfunction

  function automatic bit [2:0] raise(bit [2:0] confidence);
    return (confidence == 3'd7) ? 3'd7 : confidence + 3'd1;
  endfunction

  function automatic bit [63:0] extend(bit [31:0] stride);
    return {{32{stride[31]}}, stride};
  endfunction

  function automatic int count_ones(bit [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  // ==========================================================================
  // Model records
  // ==========================================================================

  typedef struct packed {
    bit         valid;
    bit [8:0]   rob;
    bit         sent;
    bit [1:0]   provider;
    bit         stride_hit;
    bit         context_hit;
    bit [63:0]  stride_candidate;
    bit [63:0]  context_candidate;
    bit [31:0]  stride;
    bit [1:0]   bank;
    bit [6:0]   row;
    bit [2:0]   stride_confidence;
    bit [2:0]   context_confidence;
    bit [12:0]  pc_tag;
    bit [12:0]  context_tag;
  } entry_t;

  typedef struct packed {
    bit         valid;
    bit         eligible;
    bit [6:0]   row;
    bit [12:0]  pc_tag;
    bit [12:0]  context_tag;
    bit [7:0]   ptag;
    bit [8:0]   rob;
    bit [63:0]  last;
    bit [63:0]  context_value;
    bit [63:0]  metadata;
  } read_stage_t;

  typedef struct packed {
    bit         valid;
    bit         eligible;
    bit [6:0]   row;
    bit [12:0]  pc_tag;
    bit [12:0]  context_tag;
    bit [7:0]   ptag;
    bit [8:0]   rob;
    bit [63:0]  stride_candidate;
    bit [63:0]  context_candidate;
    bit         stride_hit;
    bit         context_hit;
    bit [2:0]   stride_confidence;
    bit [2:0]   context_confidence;
    bit [31:0]  stride;
  } compare_stage_t;

  typedef struct packed {
    bit         hit;
    bit [8:0]   rob;
    bit [63:0]  value;
    entry_t     entry;
    bit         stride_match;
    bit         context_match;
    bit         candidate;
    bit         covered;
  } check_stage_t;

  typedef struct packed {
    bit         valid;
    bit [1:0]   bank;
    bit [6:0]   row;
    bit [63:0]  value;
    bit         write_last;
    bit         write_context;
    bit [63:0]  metadata;
    bit [63:0]  mask;
  } update_t;

  // Events the directed runs look for
  typedef enum int {
    SEEN_CONFLICT,
    SEEN_QUEUE_FULL,
    SEEN_TRAIN_DROP,
    SEEN_FLUSH,
    SEEN_FLUSH_MASKED_SAME,
    SEEN_FLUSH_MASKED_NEXT,
    SEEN_FLUSH_CHOICE,
    SEEN_KILL_STAGE1,
    SEEN_KILL_STAGE2,
    SEEN_NEW_PATH_KEPT,
    SEEN_SQUASH_FREE,
    SEEN_RETIRE_FREE,
    SEEN_WRITEBACK_NO_ENTRY,
    SEEN_WRITEBACK_FREED_SAME_EDGE,
    SEEN_SENT_STRIDE,
    SEEN_SENT_CONTEXT,
    SEEN_NOT_SENT_DISABLED,
    SEEN_BELOW_THRESHOLD,
    SEEN_HIT,
    SEEN_STRIDE_MATCH,
    SEEN_STRIDE_MISMATCH,
    SEEN_STRIDE_INSTALL,
    SEEN_STRIDE_SATURATED,
    SEEN_CONTEXT_MATCH,
    SEEN_CONTEXT_MISMATCH,
    SEEN_CONTEXT_INSTALL,
    SEEN_CONTEXT_LOWER,
    SEEN_UPDATES_ONE_ROW,
    SEEN_READ_WRITE_EDGE,
    SEEN_BUFFER_FULL_SPACE,
    SEEN_INELIGIBLE,
    SEEN_COUNTER_WRITE_WINS,
    SEEN_READ_WRITE_REGISTER,
    SEEN_SLVERR,
    SEEN_AXI_ABANDONED,
    SEEN_TEST_MODE_RESET,
    SEEN_COUNT
  } seen_t;

  // ==========================================================================
  // Reference model, advanced once per core_clk edge
  // ==========================================================================

  class vpu_reference;

    // Clock and reset
    bit sync_first;
    bit sync_second;
    bit internal_reset;
    bit phase;
    bit known;
    int reset_edges;
    int edge_number;
    bit test_mode;
    bit rst_n_level;

    // Lookup stage 0
    bit [3:0]       lookup_valid;
    bit [3:0][45:0] lookup_pc;
    bit [3:0][15:0] lookup_ghist;
    bit [3:0][7:0]  lookup_ptag;
    bit [3:0][8:0]  lookup_rob;

    // Banks
    read_stage_t    read_stage [BANKS];
    compare_stage_t compare_stage [BANKS];

    // Early write
    bit [3:0]       ew_valid;
    bit [3:0][7:0]  ew_ptag;
    bit [3:0][63:0] ew_value;
    bit [3:0][8:0]  ew_rob;

    // Queue
    entry_t entries [QUEUE_DEPTH];

    // Validation stages
    bit [2:0]       writeback_valid;
    bit [2:0][8:0]  writeback_rob;
    bit [2:0][63:0] writeback_value;
    bit             squash_valid;
    bit [8:0]       squash_rob;
    bit             retire_valid;
    bit [8:0]       retire_rob;
    check_stage_t   check_stage [PORTS];
    bit             fl_valid;
    bit [8:0]       fl_rob;

    // Training
    update_t update_stage [PORTS];
    update_t buffer [BANKS][BUFFER_SIZE];
    int      buffer_count [BANKS];

    // Tables
    bit [63:0] last_table    [BANKS][ROWS];
    bit [63:0] context_table [BANKS][ROWS];
    bit [63:0] meta_table    [BANKS][ROWS];
    bit        walk_done;
    int        walk_row;

    // Registers and counters
    bit [3:0]  ctrl;
    bit [2:0]  stride_threshold;
    bit [2:0]  context_threshold;
    bit [31:0] counter [COUNTERS];
    int        event_count [COUNTERS];

    // AXI slave
    bit        aw_held;
    bit [7:0]  aw_addr;
    bit        w_held;
    bit [31:0] w_data;
    bit [3:0]  w_strb;
    bit        bvalid;
    bit [1:0]  bresp;
    bit        ar_held;
    bit [7:0]  ar_addr;
    bit        rvalid;
    bit [31:0] rdata;
    bit [1:0]  rresp;

    // Observations for the runs
    bit trace_writes;
    int seen [SEEN_COUNT];
    int sent_total;
    int flush_total;
    int update_total;
    int drop_total;
    int occupancy;
    int occupancy_peak;
    int validations;

    function new();
      sync_first = 0;
      sync_second = 0;
      internal_reset = 1;
      phase = 1;
      known = 0;
      test_mode = 0;
      rst_n_level = 0;
      reset_edges = 0;
      edge_number = 0;
      for (int kind = 0; kind < SEEN_COUNT; kind++) begin
        seen[kind] = 0;
      end
      sent_total = 0;
      flush_total = 0;
      update_total = 0;
      drop_total = 0;
      occupancy_peak = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          last_table[bank][row] = 0;
          context_table[bank][row] = 0;
          meta_table[bank][row] = 0;
        end
      end
      clear_state();
      clear_axi();
    endfunction

    // Every register of the block at its reset value
    function void clear_state();
      lookup_valid = 0;
      lookup_pc = 0;
      lookup_ghist = 0;
      lookup_ptag = 0;
      lookup_rob = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        read_stage[bank] = '0;
        compare_stage[bank] = '0;
        buffer_count[bank] = 0;
        for (int slot = 0; slot < BUFFER_SIZE; slot++) begin
          buffer[bank][slot] = '0;
        end
      end
      ew_valid = 0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        entries[slot] = '0;
      end
      writeback_valid = 0;
      squash_valid = 0;
      retire_valid = 0;
      for (int port = 0; port < PORTS; port++) begin
        check_stage[port] = '0;
        update_stage[port] = '0;
      end
      fl_valid = 0;
      walk_done = 0;
      walk_row = 0;
      ctrl = 4'hF;
      stride_threshold = 3'd3;
      context_threshold = 3'd3;
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] = 0;
        event_count[index] = 0;
      end
    endfunction

    function void clear_axi();
      aw_held = 0;
      w_held = 0;
      bvalid = 0;
      ar_held = 0;
      rvalid = 0;
    endfunction

    // The internal reset register, on axi_clk; lk_ready is its inverse. In
    // test mode the reset is the inverse of rst_n, with no register between.
    function bit in_reset();
      return test_mode ? !rst_n_level : internal_reset;
    endfunction

    // The reset that the edge with these inputs sees
    function bit reset_at(port_inputs_t in);
      return in.test_mode ? !in.rst_n : internal_reset;
    endfunction

    // Register read as seen by the AXI port
    function void read_register(bit [7:0] addr, output bit [31:0] data, output bit [1:0] resp);
      data = 0;
      resp = RESP_OKAY;
      if (addr[1:0] != 2'b00) begin
        resp = RESP_SLVERR;
      end else if (addr == ADDR_CTRL) begin
        data = {28'd0, ctrl};
      end else if (addr == ADDR_THRESH) begin
        data = {21'd0, context_threshold, 5'd0, stride_threshold};
      end else if (addr == ADDR_STATUS) begin
        data = {31'd0, walk_done};
      end else if (addr >= ADDR_LOOKUPS && addr <= ADDR_TRAIN_DROPS) begin
        data = counter[(addr - ADDR_LOOKUPS) >> 2];
      end else begin
        resp = RESP_SLVERR;
      end
    endfunction

    function bit [1:0] write_response(bit [7:0] addr);
      if (addr[1:0] != 2'b00) return RESP_SLVERR;
      if (addr == ADDR_CTRL || addr == ADDR_THRESH) return RESP_OKAY;
      if (addr >= ADDR_LOOKUPS && addr <= ADDR_TRAIN_DROPS) return RESP_OKAY;
      return RESP_SLVERR;
    endfunction

    function bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] result;
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        result[8*byte_index +: 8] = strobe[byte_index] ? data[8*byte_index +: 8] : old_value[8*byte_index +: 8];
      end
      return result;
    endfunction

    // ========================================================================
    // One rising edge of core_clk with the inputs of the cycle before it
    // ========================================================================

    function void step(port_inputs_t in);
      bit reset;
      bit axi_edge;

      int winner [BANKS];
      int conflicts;
      bit [3:0] accepted;

      bit kill_read [BANKS];
      bit kill_compare [BANKS];
      bit request [BANKS];
      bit [1:0] provider [BANKS];
      int granted_slot [BANKS];
      bit [3:0] sent;
      int queue_full;
      bit slot_free [QUEUE_DEPTH];
      int next_free;

      bit hit [PORTS];
      int hit_slot [PORTS];
      entry_t hit_entry [PORTS];
      bit free_slot [QUEUE_DEPTH];
      int hits;
      check_stage_t next_check [PORTS];

      bit flush_found;
      bit [8:0] flush_pick;

      update_t next_update [PORTS];

      int train_drops;
      update_t head [BANKS];
      bit head_write [BANKS];
      int space;

      read_stage_t next_read [BANKS];
      compare_stage_t next_compare [BANKS];

      bit perform_write;
      bit read_meets_write;
      bit [31:0] read_data;
      bit [1:0] read_resp;
      bit write_counter [COUNTERS];
      bit [31:0] written_value;

      reset = reset_at(in);
      axi_edge = phase || in.test_mode;
      edge_number++;
      if (reset && in.test_mode) seen[SEEN_TEST_MODE_RESET]++;

      // ----------------------------------------------------------------------
      // Lookup stage 0: steering
      // ----------------------------------------------------------------------
      conflicts = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        winner[bank] = -1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lookup_valid[lane]) begin
          if (winner[bank_of(lookup_pc[lane])] < 0) begin
            winner[bank_of(lookup_pc[lane])] = lane;
          end else begin
            conflicts++;
          end
        end
      end
      if (conflicts > 0) seen[SEEN_CONFLICT]++;

      // ----------------------------------------------------------------------
      // Squash kill of lookups accepted at S-1 and S-2
      // ----------------------------------------------------------------------
      for (int bank = 0; bank < BANKS; bank++) begin
        kill_read[bank] = read_stage[bank].valid && squash_valid && at_or_younger(read_stage[bank].rob, squash_rob);
        kill_compare[bank] = compare_stage[bank].valid && squash_valid && at_or_younger(compare_stage[bank].rob, squash_rob);
        if (kill_read[bank]) seen[SEEN_KILL_STAGE1]++;
        if (kill_compare[bank]) seen[SEEN_KILL_STAGE2]++;
      end
      if (squash_valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lookup_valid[lane] && at_or_younger(lookup_rob[lane], squash_rob)) seen[SEEN_NEW_PATH_KEPT]++;
        end
      end

      // ----------------------------------------------------------------------
      // Provider and allocation, cycle from edge 2 to edge 3
      // ----------------------------------------------------------------------
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        slot_free[slot] = !entries[slot].valid;
      end
      next_free = 0;
      queue_full = 0;
      sent = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        compare_stage_t stage;
        bit context_ok;
        bit stride_ok;
        stage = compare_stage[bank];
        request[bank] = stage.valid && stage.eligible && !kill_compare[bank];
        context_ok = stage.context_hit && ctrl[3] && stage.context_confidence >= context_threshold;
        stride_ok = stage.stride_hit && ctrl[2] && stage.stride_confidence >= stride_threshold;
        provider[bank] = context_ok ? PROVIDER_CONTEXT : (stride_ok ? PROVIDER_STRIDE : PROVIDER_NONE);
        granted_slot[bank] = -1;
        if (request[bank]) begin
          if ((stage.context_hit && !context_ok) || (stage.stride_hit && !stride_ok)) seen[SEEN_BELOW_THRESHOLD]++;
          while (next_free < QUEUE_DEPTH && !slot_free[next_free]) next_free++;
          if (next_free < QUEUE_DEPTH) begin
            granted_slot[bank] = next_free;
            next_free++;
            sent[bank] = (provider[bank] != PROVIDER_NONE) && ctrl[0];
            if (provider[bank] != PROVIDER_NONE && !ctrl[0]) seen[SEEN_NOT_SENT_DISABLED]++;
            if (sent[bank] && provider[bank] == PROVIDER_STRIDE) seen[SEEN_SENT_STRIDE]++;
            if (sent[bank] && provider[bank] == PROVIDER_CONTEXT) seen[SEEN_SENT_CONTEXT]++;
          end else begin
            queue_full++;
            seen[SEEN_QUEUE_FULL]++;
          end
        end
      end

      // ----------------------------------------------------------------------
      // Validation stage 0: queue search, compare and frees
      // ----------------------------------------------------------------------
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        free_slot[slot] = 0;
      end
      hits = 0;
      validations = 0;
      for (int port = 0; port < PORTS; port++) begin
        hit[port] = 0;
        hit_slot[port] = -1;
        hit_entry[port] = '0;
        if (writeback_valid[port]) begin
          for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
            if (entries[slot].valid && entries[slot].rob == writeback_rob[port]) begin
              hit[port] = 1;
              hit_slot[port] = slot;
              hit_entry[port] = entries[slot];
            end
          end
          if (hit[port]) validations++;
          else seen[SEEN_WRITEBACK_NO_ENTRY]++;
        end
        next_check[port] = '0;
        next_check[port].hit = hit[port];
        next_check[port].rob = writeback_rob[port];
        next_check[port].value = writeback_value[port];
        next_check[port].entry = hit_entry[port];
        next_check[port].stride_match = hit_entry[port].stride_candidate == writeback_value[port];
        next_check[port].context_match = hit_entry[port].context_candidate == writeback_value[port];
        if (hit[port]) begin
          bit provider_match;
          free_slot[hit_slot[port]] = 1;
          provider_match = (hit_entry[port].provider == PROVIDER_CONTEXT) ? next_check[port].context_match
                                                                          : next_check[port].stride_match;
          next_check[port].candidate = hit_entry[port].sent && !provider_match;
          if (hit_entry[port].sent && provider_match) begin
            hits++;
            seen[SEEN_HIT]++;
          end
          next_check[port].covered = squash_valid && at_or_younger(writeback_rob[port], squash_rob);
          if ((squash_valid && at_or_younger(hit_entry[port].rob, squash_rob)) ||
              (retire_valid && !at_or_younger(hit_entry[port].rob, retire_rob))) begin
            seen[SEEN_WRITEBACK_FREED_SAME_EDGE]++;
          end
        end
      end
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (entries[slot].valid && squash_valid && at_or_younger(entries[slot].rob, squash_rob)) begin
          free_slot[slot] = 1;
          seen[SEEN_SQUASH_FREE]++;
        end
        if (entries[slot].valid && retire_valid && !at_or_younger(entries[slot].rob, retire_rob)) begin
          free_slot[slot] = 1;
          seen[SEEN_RETIRE_FREE]++;
        end
      end

      // ----------------------------------------------------------------------
      // Validation stage 1: flush select and training updates
      // ----------------------------------------------------------------------
      flush_found = 0;
      flush_pick = 0;
      for (int port = 0; port < PORTS; port++) begin
        check_stage_t stage;
        stage = check_stage[port];
        if (stage.candidate) begin
          if (stage.covered) begin
            seen[SEEN_FLUSH_MASKED_SAME]++;
          end else if (squash_valid && at_or_younger(stage.rob, squash_rob)) begin
            seen[SEEN_FLUSH_MASKED_NEXT]++;
          end else begin
            if (flush_found) seen[SEEN_FLUSH_CHOICE]++;
            if (!flush_found || !at_or_younger(stage.rob, flush_pick)) begin
              flush_pick = stage.rob;
            end
            flush_found = 1;
          end
        end
      end

      for (int port = 0; port < PORTS; port++) begin
        check_stage_t stage;
        entry_t entry;
        bit [2:0] confidence;
        bit [31:0] stride;
        stage = check_stage[port];
        entry = stage.entry;
        next_update[port] = '0;
        if (stage.hit && ctrl[1] && walk_done && (ctrl[2] || ctrl[3])) begin
          next_update[port].valid = 1;
          update_total++;
          next_update[port].bank = entry.bank;
          next_update[port].row = entry.row;
          next_update[port].value = stage.value;
          if (ctrl[2]) begin
            if (entry.stride_hit && stage.stride_match) begin
              confidence = raise(entry.stride_confidence);
              stride = entry.stride;
              seen[SEEN_STRIDE_MATCH]++;
              if (entry.stride_confidence == 3'd7) seen[SEEN_STRIDE_SATURATED]++;
            end else if (entry.stride_hit) begin
              confidence = 0;
              stride = 32'(stage.value - (entry.stride_candidate - extend(entry.stride)));
              seen[SEEN_STRIDE_MISMATCH]++;
            end else begin
              confidence = 0;
              stride = 0;
              seen[SEEN_STRIDE_INSTALL]++;
            end
            next_update[port].write_last = 1;
            next_update[port].metadata[47:0] = {confidence, entry.pc_tag, stride};
            next_update[port].mask[47:0] = '1;
          end
          if (ctrl[3]) begin
            if (entry.context_hit && stage.context_match) begin
              next_update[port].metadata[63:48] = {raise(entry.context_confidence), entry.context_tag};
              next_update[port].mask[63:48] = '1;
              seen[SEEN_CONTEXT_MATCH]++;
            end else if (entry.context_hit) begin
              next_update[port].metadata[63:48] = {3'd0, entry.context_tag};
              next_update[port].mask[63:48] = '1;
              next_update[port].write_context = 1;
              seen[SEEN_CONTEXT_MISMATCH]++;
            end else if (entry.context_confidence == 0) begin
              next_update[port].metadata[63:48] = {3'd0, entry.context_tag};
              next_update[port].mask[63:48] = '1;
              next_update[port].write_context = 1;
              seen[SEEN_CONTEXT_INSTALL]++;
            end else begin
              next_update[port].metadata[63:61] = entry.context_confidence - 3'd1;
              next_update[port].mask[63:61] = '1;
              seen[SEEN_CONTEXT_LOWER]++;
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // Write buffers: space, drops and head writes
      // ----------------------------------------------------------------------
      train_drops = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        head_write[bank] = buffer_count[bank] > 0;
        head[bank] = buffer[bank][0];
      end
      for (int first = 0; first < PORTS; first++) begin
        for (int second = first + 1; second < PORTS; second++) begin
          if (update_stage[first].valid && update_stage[second].valid &&
              update_stage[first].bank == update_stage[second].bank &&
              update_stage[first].row == update_stage[second].row) begin
            seen[SEEN_UPDATES_ONE_ROW]++;
          end
        end
      end

      // ----------------------------------------------------------------------
      // Bank read: macros sample at this edge and see the old word
      // ----------------------------------------------------------------------
      for (int bank = 0; bank < BANKS; bank++) begin
        next_read[bank] = read_stage[bank];
        next_read[bank].valid = 0;
        if (winner[bank] >= 0) begin
          int lane;
          lane = winner[bank];
          next_read[bank].valid = 1;
          next_read[bank].eligible = walk_done;
          next_read[bank].row = row_of(lookup_pc[lane]);
          next_read[bank].pc_tag = pc_tag_of(lookup_pc[lane]);
          next_read[bank].context_tag = context_tag_of(pc_tag_of(lookup_pc[lane]), lookup_ghist[lane]);
          next_read[bank].ptag = lookup_ptag[lane];
          next_read[bank].rob = lookup_rob[lane];
          if (walk_done) begin
            next_read[bank].last = last_table[bank][row_of(lookup_pc[lane])];
            next_read[bank].context_value = context_table[bank][row_of(lookup_pc[lane])];
            next_read[bank].metadata = meta_table[bank][row_of(lookup_pc[lane])];
            if (head_write[bank] && head[bank].row == row_of(lookup_pc[lane])) seen[SEEN_READ_WRITE_EDGE]++;
          end else begin
            seen[SEEN_INELIGIBLE]++;
          end
        end

        next_compare[bank] = '0;
        if (read_stage[bank].valid && !kill_read[bank]) begin
          read_stage_t stage;
          stage = read_stage[bank];
          next_compare[bank].valid = 1;
          next_compare[bank].eligible = stage.eligible;
          next_compare[bank].row = stage.row;
          next_compare[bank].pc_tag = stage.pc_tag;
          next_compare[bank].context_tag = stage.context_tag;
          next_compare[bank].ptag = stage.ptag;
          next_compare[bank].rob = stage.rob;
          next_compare[bank].stride_candidate = stage.last + extend(stage.metadata[31:0]);
          next_compare[bank].context_candidate = stage.context_value;
          next_compare[bank].stride_hit = stage.metadata[44:32] == stage.pc_tag;
          next_compare[bank].context_hit = stage.metadata[60:48] == stage.context_tag;
          next_compare[bank].stride_confidence = stage.metadata[47:45];
          next_compare[bank].context_confidence = stage.metadata[63:61];
          next_compare[bank].stride = stage.metadata[31:0];
        end
      end

      // ----------------------------------------------------------------------
      // AXI slave on the axi_clk edge
      // ----------------------------------------------------------------------
      perform_write = 0;
      for (int index = 0; index < COUNTERS; index++) begin
        write_counter[index] = 0;
      end
      read_register(ar_addr, read_data, read_resp);
      read_meets_write = axi_edge && !reset && ar_held && aw_held && w_held && ar_addr == aw_addr;
      if (axi_edge) begin
        if (reset) begin
          if (aw_held || w_held || bvalid || ar_held || rvalid) seen[SEEN_AXI_ABANDONED]++;
          clear_axi();
        end else begin
          bit awready_now;
          bit wready_now;
          bit arready_now;
          awready_now = !aw_held && !bvalid;
          wready_now = !w_held && !bvalid;
          arready_now = !ar_held && !rvalid;
          if (aw_held && w_held) begin
            perform_write = 1;
            bvalid = 1;
            bresp = write_response(aw_addr);
            if (bresp == RESP_SLVERR) seen[SEEN_SLVERR]++;
            aw_held = 0;
            w_held = 0;
          end else if (bvalid && in.bready) begin
            bvalid = 0;
          end
          if (ar_held) begin
            rvalid = 1;
            rdata = read_data;
            rresp = read_resp;
            if (read_resp == RESP_SLVERR) seen[SEEN_SLVERR]++;
            ar_held = 0;
          end else if (rvalid && in.rready) begin
            rvalid = 0;
          end
          if (in.awvalid && awready_now) begin
            aw_held = 1;
            aw_addr = in.awaddr;
          end
          if (in.wvalid && wready_now) begin
            w_held = 1;
            w_data = in.wdata;
            w_strb = in.wstrb;
          end
          if (in.arvalid && arready_now) begin
            ar_held = 1;
            ar_addr = in.araddr;
          end
        end
      end

      // ----------------------------------------------------------------------
      // Register updates of the core_clk side
      // ----------------------------------------------------------------------
      if (reset) begin
        clear_state();
        reset_edges++;
        if (reset_edges >= 3 && edge_number >= 6) known = 1;
      end else begin
        reset_edges = 0;

        // Registers written over AXI
        if (perform_write && trace_writes) $display("TRACE edge %0d register write %h data %h strobe %b", edge_number, aw_addr, w_data, w_strb);
        if (perform_write && write_response(aw_addr) == RESP_OKAY) begin
          if (aw_addr == ADDR_CTRL) begin
            if (w_strb[0]) ctrl = w_data[3:0];
          end else if (aw_addr == ADDR_THRESH) begin
            if (w_strb[0]) stride_threshold = w_data[2:0];
            if (w_strb[1]) context_threshold = w_data[10:8];
          end else begin
            write_counter[(aw_addr - ADDR_LOOKUPS) >> 2] = 1;
          end
          if (read_meets_write) seen[SEEN_READ_WRITE_REGISTER]++;
        end

        // Counters add the counts registered at the edge before
        for (int index = 0; index < COUNTERS; index++) begin
          if (write_counter[index]) begin
            if (event_count[index] != 0) seen[SEEN_COUNTER_WRITE_WINS]++;
            counter[index] = merge(counter[index], w_data, w_strb);
          end else begin
            counter[index] = counter[index] + 32'(event_count[index]);
          end
        end
        event_count[COUNT_LOOKUPS] = count_ones(accepted_lanes(in));
        event_count[COUNT_CONFLICTS] = conflicts;
        event_count[COUNT_PREDICTIONS] = count_ones(sent);
        event_count[COUNT_QUEUE_FULL] = queue_full;
        event_count[COUNT_HITS] = hits;
        event_count[COUNT_FLUSHES] = flush_found;
        event_count[COUNT_TRAIN_DROPS] = 0;

        // Write buffers
        for (int bank = 0; bank < BANKS; bank++) begin
          if (head_write[bank]) begin
            update_t update;
            update = head[bank];
            if (trace_writes) begin
              $display("TRACE edge %0d table write bank %0d row %0d value %h last %b context %b metadata %h mask %h",
                       edge_number, bank, update.row, update.value, update.write_last, update.write_context,
                       update.metadata, update.mask);
            end
            if (update.write_last) last_table[bank][update.row] = update.value;
            if (update.write_context) context_table[bank][update.row] = update.value;
            meta_table[bank][update.row] = (meta_table[bank][update.row] & ~update.mask) | (update.metadata & update.mask);
            for (int slot = 0; slot < BUFFER_SIZE - 1; slot++) begin
              buffer[bank][slot] = buffer[bank][slot + 1];
            end
            buffer_count[bank]--;
          end
        end
        for (int port = 0; port < PORTS; port++) begin
          if (update_stage[port].valid) begin
            int bank;
            bank = update_stage[port].bank;
            if (buffer_count[bank] < BUFFER_SIZE) begin
              if (buffer_count[bank] == BUFFER_SIZE - 1 && head_write[bank]) seen[SEEN_BUFFER_FULL_SPACE]++;
              buffer[bank][buffer_count[bank]] = update_stage[port];
              buffer_count[bank]++;
            end else begin
              train_drops++;
              drop_total++;
              seen[SEEN_TRAIN_DROP]++;
              if (trace_writes) $display("TRACE edge %0d drop bank %0d port %0d count %0d head write %b", edge_number, bank, port, buffer_count[bank], head_write[bank]);
            end
          end
        end
        event_count[COUNT_TRAIN_DROPS] = train_drops;

        // Table walk
        if (!walk_done) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            last_table[bank][walk_row] = 0;
            context_table[bank][walk_row] = 0;
            meta_table[bank][walk_row] = 0;
          end
          if (walk_row == WALK_ROWS - 1) begin
            walk_done = 1;
          end
          walk_row++;
        end

        // Queue frees, then allocations into entries free at the start
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
          if (free_slot[slot]) entries[slot].valid = 0;
        end
        ew_valid = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (granted_slot[bank] >= 0) begin
            entry_t entry;
            compare_stage_t stage;
            stage = compare_stage[bank];
            entry.valid = 1;
            entry.rob = stage.rob;
            entry.sent = sent[bank];
            entry.provider = provider[bank];
            entry.stride_hit = stage.stride_hit;
            entry.context_hit = stage.context_hit;
            entry.stride_candidate = stage.stride_candidate;
            entry.context_candidate = stage.context_candidate;
            entry.stride = stage.stride;
            entry.bank = 2'(bank);
            entry.row = stage.row;
            entry.stride_confidence = stage.stride_confidence;
            entry.context_confidence = stage.context_confidence;
            entry.pc_tag = stage.pc_tag;
            entry.context_tag = stage.context_tag;
            entries[granted_slot[bank]] = entry;
            if (trace_writes) begin
              $display("TRACE edge %0d alloc bank %0d slot %0d rob %0d row %0d hits %b%b conf %0d/%0d provider %0d sent %b stride %h candidates %h %h",
                       edge_number, bank, granted_slot[bank], stage.rob, stage.row, stage.stride_hit, stage.context_hit,
                       stage.stride_confidence, stage.context_confidence, provider[bank], sent[bank], stage.stride,
                       stage.stride_candidate, stage.context_candidate);
            end
            if (sent[bank]) begin
              ew_valid[bank] = 1;
              ew_ptag[bank] = stage.ptag;
              ew_value[bank] = (provider[bank] == PROVIDER_CONTEXT) ? stage.context_candidate : stage.stride_candidate;
              ew_rob[bank] = stage.rob;
              sent_total++;
            end
          end
        end
        occupancy = 0;
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
          if (entries[slot].valid) occupancy++;
        end
        if (occupancy > occupancy_peak) occupancy_peak = occupancy;

        // Flush request
        fl_valid = flush_found;
        if (flush_found) begin
          fl_rob = flush_pick;
          flush_total++;
          seen[SEEN_FLUSH]++;
        end

        // Pipeline registers
        for (int port = 0; port < PORTS; port++) begin
          check_stage[port] = next_check[port];
          update_stage[port] = next_update[port];
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          read_stage[bank] = next_read[bank];
          compare_stage[bank] = next_compare[bank];
        end
        lookup_valid = accepted_lanes(in);
        lookup_pc = in.lk_pc;
        lookup_ghist = in.lk_ghist;
        lookup_ptag = in.lk_ptag;
        lookup_rob = in.lk_rob;
        writeback_valid = in.vl_valid;
        writeback_rob = in.vl_rob;
        writeback_value = in.vl_value;
        squash_valid = in.vl_squash_valid;
        squash_rob = in.vl_squash_rob;
        retire_valid = in.vl_retire_valid;
        retire_rob = in.vl_retire_rob;
      end

      // ----------------------------------------------------------------------
      // Synchronizer, divider and the internal reset register
      // ----------------------------------------------------------------------
      phase = (!sync_second || reset) ? 1'b1 : !phase;
      if (axi_edge) internal_reset = !sync_second;
      sync_second = sync_first;
      sync_first = in.rst_n;
      test_mode = in.test_mode;
      rst_n_level = in.rst_n;
    endfunction

    // Lanes accepted at this edge: lk_ready is the inverse of the reset
    function bit [3:0] accepted_lanes(port_inputs_t in);
      return reset_at(in) ? 4'd0 : in.lk_valid;
    endfunction

    // Port values of the cycle after the last step
    function port_outputs_t outputs();
      port_outputs_t out;
      out = '0;
      out.axi_phase = phase;
      out.lk_ready = !in_reset();
      out.ew_valid = in_reset() ? 4'd0 : ew_valid;
      out.ew_ptag = ew_ptag;
      out.ew_value = ew_value;
      out.fl_valid = fl_valid && !in_reset();
      out.fl_rob = fl_rob;
      out.awready = !in_reset() && !aw_held && !bvalid;
      out.wready = !in_reset() && !w_held && !bvalid;
      out.bvalid = bvalid && !in_reset();
      out.bresp = bresp;
      out.arready = !in_reset() && !ar_held && !rvalid;
      out.rvalid = rvalid && !in_reset();
      out.rdata = rdata;
      out.rresp = rresp;
      return out;
    endfunction

  endclass

endpackage
