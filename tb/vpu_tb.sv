// ============================================================================
// vpu_tb.sv
// Self-checking top-level testbench of the VPU block
// ============================================================================

`timescale 1ns / 1ps

module vpu_tb;

  import vpu_tb_pkg::*;
  import vpu_tb_core::*;

  // ==========================================================================
  // Clock, run selection and watchdog
  // ==========================================================================

  real   period_ns;
  string test_name;
  int    seed;
  int    watchdog_cycles;
  logic  core_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    watchdog_cycles = 40000;
  end

  initial begin
    core_clk = 1'b0;
    #(0.001);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  port_inputs_t  drive;
  port_inputs_t  applied;
  port_outputs_t seen;
  port_outputs_t compared;

  logic        axi_phase;
  logic        lk_ready;
  logic [3:0]  ew_valid;
  logic [31:0] ew_ptag;
  logic [255:0] ew_value;
  logic        fl_valid;
  logic [8:0]  fl_rob;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  vpu dut (
    .core_clk        (core_clk),
    .rst_n           (drive.rst_n),
    .axi_phase       (axi_phase),
    .lk_valid        (drive.lk_valid),
    .lk_ready        (lk_ready),
    .lk_pc           (drive.lk_pc),
    .lk_ghist        (drive.lk_ghist),
    .lk_ptag         (drive.lk_ptag),
    .lk_rob          (drive.lk_rob),
    .ew_valid        (ew_valid),
    .ew_ptag         (ew_ptag),
    .ew_value        (ew_value),
    .vl_valid        (drive.vl_valid),
    .vl_rob          (drive.vl_rob),
    .vl_value        (drive.vl_value),
    .vl_squash_valid (drive.vl_squash_valid),
    .vl_squash_rob   (drive.vl_squash_rob),
    .vl_retire_valid (drive.vl_retire_valid),
    .vl_retire_rob   (drive.vl_retire_rob),
    .fl_valid        (fl_valid),
    .fl_rob          (fl_rob),
    .s_axi_awvalid   (drive.awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (drive.awaddr),
    .s_axi_wvalid    (drive.wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (drive.wdata),
    .s_axi_wstrb     (drive.wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (drive.bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (drive.arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (drive.araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (drive.rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (1'b0),
    .test_mode       (drive.test_mode),
    .scan_in         ('0),
    .scan_out        ()
  );

  always_comb begin
    seen.axi_phase = axi_phase;
    seen.lk_ready = lk_ready;
    seen.ew_valid = ew_valid;
    seen.ew_ptag = ew_ptag;
    seen.ew_value = ew_value;
    seen.fl_valid = fl_valid;
    seen.fl_rob = fl_rob;
    seen.awready = s_axi_awready;
    seen.wready = s_axi_wready;
    seen.bvalid = s_axi_bvalid;
    seen.bresp = s_axi_bresp;
    seen.arready = s_axi_arready;
    seen.rvalid = s_axi_rvalid;
    seen.rdata = s_axi_rdata;
    seen.rresp = s_axi_rresp;
  end

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  vpu_reference model;
  core_model    core;
  duty_checker  duties;

  event tick;
  bit   started;
  int   cycle;
  int   mismatches;
  int   failures;
  bit   rst_n_level;
  bit   test_mode_level;
  bit   trace;
  int   mismatch_limit;

  // Sustained window of the workload, counted at the ports
  bit     window_armed;
  bit     window_open;
  int     window_first_edge;
  int     window_last_edge;
  longint window_lookups;
  longint window_writebacks;
  longint window_validations;
  bit     window_searching;
  int     window_short_edges;
  int     window_squash_edge;
  int     window_refill_edges;
  longint window_refill_loss;
  int     window_unvalidated_edges;
  int     window_squashes;
  longint window_queue_full_drops;
  bit     window_capture_offered;
  int     window_offered_edges;
  longint window_offered_validations;
  longint window_offered_misses;

  initial begin
    window_armed = 0;
    window_open = 0;
    window_first_edge = 0;
    window_last_edge = 0;
    window_lookups = 0;
    window_writebacks = 0;
    window_validations = 0;
    window_searching = 0;
    window_short_edges = 0;
    window_squash_edge = -100;
    window_refill_edges = 0;
    window_refill_loss = 0;
    window_unvalidated_edges = 0;
    window_squashes = 0;
    window_queue_full_drops = 0;
    window_capture_offered = 0;
    window_offered_edges = 0;
    window_offered_validations = 0;
    window_offered_misses = 0;
  end

  initial begin
    model = new();
    core = new();
    duties = new();
    drive = '0;
    applied = '0;
    started = 0;
    cycle = 0;
    mismatches = 0;
    failures = 0;
    rst_n_level = 0;
    test_mode_level = 0;
    trace = $test$plusargs("trace");
    model.trace_writes = trace;
    if (!$value$plusargs("mismatch_limit=%d", mismatch_limit)) mismatch_limit = 30;
  end

  function automatic void mismatch(string port, logic [63:0] expected, logic [63:0] observed);
    mismatches++;
    if (mismatches <= mismatch_limit) begin
      $display("MISMATCH cycle %0d (after edge %0d) %s: expected %h, seen %h",
               cycle, model.edge_number, port, expected, observed);
    end
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 30) $display("CHECK FAILED cycle %0d (after edge %0d): %s", cycle, model.edge_number, text);
  endfunction

  function automatic void expect_true(bit condition, string text);
    if (!condition) fail(text);
  endfunction

  // Every output of this cycle against the reference
  function automatic void compare_outputs();
    port_outputs_t expected;
    expected = model.outputs();
    if (!model.known) return;
    if (seen.axi_phase !== expected.axi_phase) mismatch("axi_phase", 64'(expected.axi_phase), 64'(seen.axi_phase));
    if (seen.lk_ready !== expected.lk_ready) mismatch("lk_ready", 64'(expected.lk_ready), 64'(seen.lk_ready));
    for (int bank = 0; bank < BANKS; bank++) begin
      if (seen.ew_valid[bank] !== expected.ew_valid[bank]) begin
        mismatch($sformatf("ew_valid[%0d]", bank), 64'(expected.ew_valid[bank]), 64'(seen.ew_valid[bank]));
      end else if (expected.ew_valid[bank]) begin
        if (seen.ew_ptag[bank] !== expected.ew_ptag[bank]) begin
          mismatch($sformatf("ew_ptag[%0d]", bank), 64'(expected.ew_ptag[bank]), 64'(seen.ew_ptag[bank]));
        end
        if (seen.ew_value[bank] !== expected.ew_value[bank]) begin
          mismatch($sformatf("ew_value[%0d]", bank), expected.ew_value[bank], seen.ew_value[bank]);
        end
      end
    end
    if (seen.fl_valid !== expected.fl_valid) begin
      mismatch("fl_valid", 64'(expected.fl_valid), 64'(seen.fl_valid));
    end else if (expected.fl_valid && seen.fl_rob !== expected.fl_rob) begin
      mismatch("fl_rob", 64'(expected.fl_rob), 64'(seen.fl_rob));
    end
    if (seen.awready !== expected.awready) mismatch("s_axi_awready", 64'(expected.awready), 64'(seen.awready));
    if (seen.wready !== expected.wready) mismatch("s_axi_wready", 64'(expected.wready), 64'(seen.wready));
    if (seen.arready !== expected.arready) mismatch("s_axi_arready", 64'(expected.arready), 64'(seen.arready));
    if (seen.bvalid !== expected.bvalid) begin
      mismatch("s_axi_bvalid", 64'(expected.bvalid), 64'(seen.bvalid));
    end else if (expected.bvalid && seen.bresp !== expected.bresp) begin
      mismatch("s_axi_bresp", 64'(expected.bresp), 64'(seen.bresp));
    end
    if (seen.rvalid !== expected.rvalid) begin
      mismatch("s_axi_rvalid", 64'(expected.rvalid), 64'(seen.rvalid));
    end else if (expected.rvalid) begin
      if (seen.rdata !== expected.rdata) begin
        mismatch($sformatf("s_axi_rdata of address %h", model.ar_addr), 64'(expected.rdata), 64'(seen.rdata));
      end
      if (seen.rresp !== expected.rresp) mismatch("s_axi_rresp", 64'(expected.rresp), 64'(seen.rresp));
    end
  endfunction

  // ==========================================================================
  // AXI master, aligned to axi_phase
  // ==========================================================================

  typedef struct packed {
    bit        write;
    bit [7:0]  addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        address_wait;
    int        data_wait;
    int        response_wait;
    int        id;
  } axi_op_t;

  axi_op_t   write_queue [$];
  axi_op_t   read_queue [$];
  axi_op_t   write_op;
  axi_op_t   read_op;
  bit        write_busy;
  bit        read_busy;
  bit        aw_done;
  bit        w_done;
  bit        aw_handshake;
  bit        w_handshake;
  bit        b_handshake;
  bit        ar_handshake;
  bit        r_handshake;
  bit        ar_done;
  bit        last_phase;
  int        op_count;
  bit        op_finished [int];
  bit        op_abandoned [int];
  bit [31:0] op_data [int];
  bit [1:0]  op_resp [int];
  int        axi_abandoned;
  bit        axi_keep_queue;

  initial begin
    if (!axi_keep_queue) begin
      foreach (write_queue[index]) begin
        op_abandoned[write_queue[index].id] = 1;
        op_finished[write_queue[index].id] = 1;
      end
      foreach (read_queue[index]) begin
        op_abandoned[read_queue[index].id] = 1;
        op_finished[read_queue[index].id] = 1;
      end
      write_queue.delete();
      read_queue.delete();
    end
    write_busy = 0;
    read_busy = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    aw_handshake = 0;
    w_handshake = 0;
    b_handshake = 0;
    ar_handshake = 0;
    r_handshake = 0;
    last_phase = 0;
    op_count = 0;
    axi_abandoned = 0;
    axi_keep_queue = 0;
  end

  function automatic void axi_master_reset();
    if (write_busy) begin
      op_abandoned[write_op.id] = 1;
      op_finished[write_op.id] = 1;
      axi_abandoned++;
    end
    if (read_busy) begin
      op_abandoned[read_op.id] = 1;
      op_finished[read_op.id] = 1;
      axi_abandoned++;
    end
    write_busy = 0;
    read_busy = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    aw_handshake = 0;
    w_handshake = 0;
    b_handshake = 0;
    ar_handshake = 0;
    r_handshake = 0;
    drive.awvalid = 0;
    drive.wvalid = 0;
    drive.bready = 0;
    drive.arvalid = 0;
    drive.rready = 0;
  endfunction

  // Outputs change only in the cycle after an axi_clk edge
  function automatic void axi_master_step();
    if (model.in_reset() && model.known) begin
      axi_master_reset();
      last_phase = (seen.axi_phase === 1'b1);
      return;
    end
    if (last_phase) begin
      if (aw_handshake) begin
        drive.awvalid = 0;
        aw_done = 1;
      end
      if (w_handshake) begin
        drive.wvalid = 0;
        w_done = 1;
      end
      if (b_handshake) begin
        drive.bready = 0;
        op_resp[write_op.id] = seen.bresp;
        op_finished[write_op.id] = 1;
        write_busy = 0;
      end
      if (ar_handshake) begin
        drive.arvalid = 0;
        ar_done = 1;
      end
      if (r_handshake) begin
        drive.rready = 0;
        op_finished[read_op.id] = 1;
        read_busy = 0;
      end
      aw_handshake = 0;
      w_handshake = 0;
      b_handshake = 0;
      ar_handshake = 0;
      r_handshake = 0;

      // Write channel
      if (!write_busy && write_queue.size() > 0) begin
        write_op = write_queue.pop_front();
        write_busy = 1;
        aw_done = 0;
        w_done = 0;
      end
      if (write_busy) begin
        if (!aw_done && !drive.awvalid) begin
          if (write_op.address_wait == 0) begin
            drive.awvalid = 1;
            drive.awaddr = write_op.addr;
          end else begin
            write_op.address_wait--;
          end
        end
        if (!w_done && !drive.wvalid) begin
          if (write_op.data_wait == 0) begin
            drive.wvalid = 1;
            drive.wdata = write_op.data;
            drive.wstrb = write_op.strb;
          end else begin
            write_op.data_wait--;
          end
        end
        if (aw_done && w_done && !drive.bready) begin
          if (write_op.response_wait == 0) drive.bready = 1;
          else write_op.response_wait--;
        end
      end

      // Read channel
      if (!read_busy && read_queue.size() > 0) begin
        read_op = read_queue.pop_front();
        read_busy = 1;
        ar_done = 0;
      end
      if (read_busy) begin
        if (!ar_done && !drive.arvalid) begin
          if (read_op.address_wait == 0) begin
            drive.arvalid = 1;
            drive.araddr = read_op.addr;
          end else begin
            read_op.address_wait--;
          end
        end
        if (ar_done && !drive.rready) begin
          if (read_op.response_wait == 0) drive.rready = 1;
          else read_op.response_wait--;
        end
      end
    end

    // Handshakes at the coming axi_clk edge
    if (seen.axi_phase === 1'b1) begin
      aw_handshake = drive.awvalid && seen.awready === 1'b1;
      w_handshake = drive.wvalid && seen.wready === 1'b1;
      b_handshake = drive.bready && seen.bvalid === 1'b1;
      ar_handshake = drive.arvalid && seen.arready === 1'b1;
      r_handshake = drive.rready && seen.rvalid === 1'b1;
      if (r_handshake) begin
        op_data[read_op.id] = seen.rdata;
        op_resp[read_op.id] = seen.rresp;
      end
    end
    last_phase = (seen.axi_phase === 1'b1);
  endfunction

  function automatic int axi_push(bit write, bit [7:0] addr, bit [31:0] data, bit [3:0] strb,
                                  int address_wait = 0, int data_wait = 0, int response_wait = 0);
    axi_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.address_wait = address_wait;
    op.data_wait = data_wait;
    op.response_wait = response_wait;
    op.id = op_count;
    op_count++;
    op_finished[op.id] = 0;
    op_abandoned[op.id] = 0;
    if (write) write_queue.push_back(op);
    else read_queue.push_back(op);
    return op.id;
  endfunction

  task automatic axi_wait(int id);
    while (!op_finished[id]) @(tick);
  endtask

  task automatic axi_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    int id;
    id = axi_push(1, addr, data, strb);
    axi_wait(id);
  endtask

  task automatic axi_read(bit [7:0] addr, output bit [31:0] data);
    int id;
    id = axi_push(0, addr, 0, 0);
    axi_wait(id);
    data = op_data[id];
  endtask

  // ==========================================================================
  // Cycle loop: reference edge, duties, compare, then the next inputs
  // ==========================================================================

  always @(posedge core_clk) begin
    applied = drive;
    started = 1;
  end

  always @(negedge core_clk) begin
    port_inputs_t core_inputs;
    port_outputs_t core_view;
    if (started) begin
      bit captured;
      captured = !model.reset_at(applied);
      duties.check_reset(applied.rst_n || applied.test_mode, model.edge_number + 1);
      if (model.known) duties.check_inputs(applied, model.edge_number + 1, captured);
      model.step(applied);
      if (model.known) begin
        duties.observe(model.outputs().ew_valid, model.ew_rob, model.outputs().fl_valid, model.fl_rob, model.edge_number);
      end
      compare_outputs();
      compared = seen;
      if (window_searching) count_window_validations();
      if (window_armed && captured) count_window_edge();
      if (trace) begin
        $display("TRACE edge %0d inputs lk %b rob %0d/%0d/%0d/%0d | vl %b rob %0d/%0d/%0d | squash %b %0d | retire %b %0d",
                 model.edge_number, applied.lk_valid, applied.lk_rob[0], applied.lk_rob[1], applied.lk_rob[2], applied.lk_rob[3],
                 applied.vl_valid, applied.vl_rob[0], applied.vl_rob[1], applied.vl_rob[2],
                 applied.vl_squash_valid, applied.vl_squash_rob, applied.vl_retire_valid, applied.vl_retire_rob);
        $display("TRACE edge %0d rst_n %b | dut lk_ready %b axi_phase %b ew %b fl %b/%0d aw %b w %b b %b ar %b r %b | ref lk_ready %b axi_phase %b ew %b fl %b/%0d aw %b w %b b %b ar %b r %b",
                 model.edge_number, applied.rst_n, seen.lk_ready, seen.axi_phase, seen.ew_valid, seen.fl_valid, seen.fl_rob,
                 seen.awready, seen.wready, seen.bvalid, seen.arready, seen.rvalid,
                 model.outputs().lk_ready, model.outputs().axi_phase, model.ew_valid, model.fl_valid, model.fl_rob,
                 model.outputs().awready, model.outputs().wready, model.bvalid, model.outputs().arready, model.rvalid);
      end
    end
    cycle++;

    // Queue view for the workload's writeback order
    if (core.sustain) begin
      for (int index = 0; index < ROB_SIZE; index++) core.queued[index] = 0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (model.entries[slot].valid) core.queued[model.entries[slot].rob] = 1;
      end
    end
    // lk_ready follows rst_n at once in test mode, so the core sees the level
    // that the coming edge samples
    core_view = seen;
    if (test_mode_level) core_view.lk_ready = rst_n_level;
    core_inputs = core.step(core_view, model.edge_number, test_mode_level ? !rst_n_level : model.in_reset());
    drive.lk_valid = core_inputs.lk_valid;
    drive.lk_pc = core_inputs.lk_pc;
    drive.lk_ghist = core_inputs.lk_ghist;
    drive.lk_ptag = core_inputs.lk_ptag;
    drive.lk_rob = core_inputs.lk_rob;
    drive.vl_valid = core_inputs.vl_valid;
    drive.vl_rob = core_inputs.vl_rob;
    drive.vl_value = core_inputs.vl_value;
    drive.vl_squash_valid = core_inputs.vl_squash_valid;
    drive.vl_squash_rob = core_inputs.vl_squash_rob;
    drive.vl_retire_valid = core_inputs.vl_retire_valid;
    drive.vl_retire_rob = core_inputs.vl_retire_rob;
    axi_master_step();
    if (test_mode_level && (write_busy || read_busy || write_queue.size() > 0 || read_queue.size() > 0)) begin
      fail("an AXI transfer in test mode, where the AXI port has no defined behaviour");
    end
    drive.rst_n = rst_n_level;
    drive.test_mode = test_mode_level;
    -> tick;

    if (cycle > watchdog_cycles) begin
      $display("WATCHDOG: run %s passed %0d cycles", test_name, watchdog_cycles);
      $display("BENCH FAIL");
      $error("watchdog expired");
      $finish;
    end
  end

  // An edge is offered when all three writebacks captured at it name
  // instructions with a valid entry in the reference's queue after that edge,
  // which is the state that the search of the next cycle reads. The block's
  // outputs take no part in the choice.
  function automatic bit holds_entries(port_inputs_t in);
    for (int port = 0; port < PORTS; port++) begin
      bit found;
      found = 0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (model.entries[slot].valid && model.entries[slot].rob == in.vl_rob[port]) found = 1;
      end
      if (!in.vl_valid[port] || !found) return 0;
    end
    return 1;
  endfunction

  // The window opens at the first edge with four lookups and three writebacks
  // and then counts every edge; an edge with less is a short edge
  function automatic void count_window_edge();
    int lanes;
    int ports;
    lanes = count_ones(applied.lk_valid);
    ports = count_ones({1'b0, applied.vl_valid});
    if (!window_open && lanes == LANES && ports == PORTS) begin
      window_open = 1;
      window_first_edge = model.edge_number;
      window_squash_edge = model.edge_number;
    end
    if (!window_open) return;
    window_last_edge = model.edge_number;
    window_lookups += lanes;
    window_writebacks += ports;
    window_searching = 1;
    window_queue_full_drops += model.event_count[COUNT_QUEUE_FULL];
    window_capture_offered = ports == PORTS && holds_entries(applied);
    if (window_capture_offered) window_offered_edges++;
    if (applied.vl_squash_valid) begin
      window_squash_edge = model.edge_number;
      window_squashes++;
    end
    if (lanes < LANES) begin
      window_short_edges++;
      if (window_short_edges <= 10) begin
        $display("WINDOW: edge %0d carries %0d lookups", model.edge_number, lanes);
      end
    end
  endfunction

  // Writebacks of a window edge are searched in the cycle after it, and a
  // validation is one that found its queue entry. In the five edges from a
  // squash only instructions older than the squash are due. Their entries
  // shared the queue with the 12 validated in the four edges before, so at
  // most 12 of the 15 needed can be there. The queue then regains one entry
  // a cycle at best, so edges up to REFILL_EDGES after a squash, or after the
  // window opens with an empty queue, are counted apart.
  function automatic void count_window_validations();
    int capture;
    capture = model.edge_number - 1;
    window_searching = 0;
    window_validations += model.validations;
    if (window_capture_offered) begin
      window_offered_validations += model.validations;
      if (model.validations < PORTS) begin
        window_offered_misses += PORTS - model.validations;
        if (window_offered_misses <= 10) begin
          $display("WINDOW: offered edge %0d validates %0d writebacks", capture, model.validations);
        end
      end
    end
    if (model.validations >= PORTS) return;
    if (capture - window_squash_edge < REFILL_EDGES) begin
      window_refill_edges++;
      window_refill_loss += PORTS - model.validations;
    end else begin
      window_unvalidated_edges++;
      if (window_unvalidated_edges <= 10) begin
        $display("WINDOW: edge %0d validates %0d writebacks, %0d edges after the last squash",
                 capture, model.validations, capture - window_squash_edge);
      end
    end
  endfunction

  // ==========================================================================
  // Directed stimulus helpers
  // ==========================================================================

  bit [8:0] next_rob;
  bit [7:0] next_ptag;

  // Core settings of the workload
  localparam int WORKLOAD_SKIP_AGE     = 56;
  localparam int WORKLOAD_MAX_INFLIGHT = 252;
  localparam int WORKLOAD_PHASED_SLOTS = 5;
  localparam int REFILL_EDGES          = QUEUE_DEPTH;
  localparam int OFFERED_EDGES_MIN     = 5000;
  localparam int OFFERED_PERCENT_MIN   = 95;

  initial begin
    next_rob = 0;
    next_ptag = 0;
  end

  task automatic next(int count = 1);
    repeat (count) @(tick);
  endtask

  function automatic bit [45:0] make_pc(int bank, int row, int tag);
    return {24'd0, 13'(tag), 7'(row), 2'(bank)};
  endfunction

  // A lookup on a lane for the coming edge; returns its ROB index
  function automatic bit [8:0] lookup(int lane, bit [45:0] pc, bit [15:0] ghist = 0);
    bit [8:0] rob;
    rob = next_rob;
    next_rob++;
    drive.lk_valid[lane] = 1;
    drive.lk_pc[lane] = pc;
    drive.lk_ghist[lane] = ghist;
    drive.lk_rob[lane] = rob;
    drive.lk_ptag[lane] = next_ptag;
    next_ptag++;
    return rob;
  endfunction

  function automatic void writeback(int port, bit [8:0] rob, bit [63:0] value);
    drive.vl_valid[port] = 1;
    drive.vl_rob[port] = rob;
    drive.vl_value[port] = value;
  endfunction

  function automatic void squash(bit [8:0] rob);
    drive.vl_squash_valid = 1;
    drive.vl_squash_rob = rob;
  endfunction

  function automatic void retire(bit [8:0] rob);
    drive.vl_retire_valid = 1;
    drive.vl_retire_rob = rob;
  endfunction

  // Everything looked up so far retires
  function automatic void retire_all();
    retire(next_rob);
  endfunction

  // In test mode rst_n acts at the next edge without the synchronizer, so
  // the level is applied at the next falling edge, after the core has seen
  // it, and the core presents nothing to an edge in reset
  function automatic void set_rst_n(bit level);
    rst_n_level = level;
    if (!test_mode_level) drive.rst_n = level;
  endfunction

  function automatic void set_test_mode(bit level);
    test_mode_level = level;
  endfunction

  task automatic wait_reset_end();
    while (seen.lk_ready !== 1'b1) next();
  endtask

  task automatic wait_walk();
    while (!model.walk_done) next();
  endtask

  task automatic power_up(int low_cycles = 10);
    set_rst_n(0);
    next(low_cycles);
    set_rst_n(1);
    wait_reset_end();
  endtask

  // One training round per lane: lookup, writeback 5 edges later, retirement 4 after
  task automatic train(bit [3:0] lanes, bit [3:0][45:0] pcs, bit [3:0][15:0] ghists, bit [3:0][63:0] values);
    bit [8:0] robs [4];
    int port;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) robs[lane] = lookup(lane, pcs[lane], ghists[lane]);
    end
    next(5);
    port = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && port < PORTS) begin
        writeback(port, robs[lane], values[lane]);
        port++;
      end
    end
    if (port < count_ones(lanes)) begin
      next();
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lanes[lane]) begin
          writeback(0, robs[lane], values[lane]);
          break;
        end
      end
    end
    for (int step = 0; step < 4; step++) begin
      next();
      if (model.fl_valid) squash(model.fl_rob + 9'd1);
    end
    retire_all();
    next();
  endtask

  task automatic train_one(bit [45:0] pc, bit [15:0] ghist, bit [63:0] value);
    bit [3:0][45:0] pcs;
    bit [3:0][15:0] ghists;
    bit [3:0][63:0] values;
    pcs = 0;
    ghists = 0;
    values = 0;
    pcs[0] = pc;
    ghists[0] = ghist;
    values[0] = value;
    train(4'b0001, pcs, ghists, values);
  endtask

  function automatic int seen_count(seen_t kind);
    return model.seen[kind];
  endfunction

  task automatic expect_seen(seen_t kind, int earlier, string text);
    expect_true(model.seen[kind] > earlier, $sformatf("%s was not reached", text));
  endtask

  // Every counter read back over AXI; the scoreboard compares the data
  task automatic read_all_registers();
    bit [31:0] data;
    axi_read(ADDR_CTRL, data);
    axi_read(ADDR_THRESH, data);
    axi_read(ADDR_STATUS, data);
    for (int index = 0; index < COUNTERS; index++) begin
      axi_read(8'(ADDR_LOOKUPS + 4 * index), data);
    end
  endtask

  // ==========================================================================
  // Helpers shared by the runs
  // ==========================================================================

  function automatic bit [8:0] lookup_with(int lane, bit [45:0] pc, bit [15:0] ghist, bit [8:0] rob, bit [7:0] ptag);
    drive.lk_valid[lane] = 1;
    drive.lk_pc[lane] = pc;
    drive.lk_ghist[lane] = ghist;
    drive.lk_rob[lane] = rob;
    drive.lk_ptag[lane] = ptag;
    return rob;
  endfunction

  // Moves the directed ROB counter on, retiring as it goes to keep the span short
  task automatic advance_rob(bit [8:0] target);
    while (next_rob != target) begin
      bit [8:0] distance;
      distance = target - next_rob;
      next_rob = next_rob + ((distance > 9'd200) ? 9'd200 : distance);
      retire_all();
      next();
    end
  endtask

  // The core stops renaming and retires what it has
  task automatic drain_core(int limit = 400);
    int waited;
    core.lane_percent = 0;
    core.random_squash_permille = 0;
    waited = 0;
    while ((core.inflight() > 0 || core.flush_pending) && waited < limit) begin
      next();
      waited++;
    end
    next(4);
    expect_true(core.inflight() == 0, $sformatf("core still has %0d instructions after draining", core.inflight()));
    core.enabled = 0;
    next_rob = 9'(core.tail);
    next_ptag = 8'(core.ptag_next);
    next(2);
  endtask

  task automatic start_core();
    core.head = 10'(next_rob);
    core.tail = 10'(next_rob);
    core.ptag_next = next_ptag;
    core.forget();
    core.enabled = 1;
  endtask

  task automatic expect_ew(int bank, bit [63:0] value, string text);
    expect_true(model.ew_valid[bank] && model.ew_value[bank] == value,
                $sformatf("%s: expected early write %h on port %0d, reference shows valid %0b value %h",
                          text, value, bank, model.ew_valid[bank], model.ew_value[bank]));
  endtask

  task automatic expect_no_ew(int bank, string text);
    expect_true(!model.ew_valid[bank], $sformatf("%s: expected no early write on port %0d", text, bank));
  endtask

  // Random AXI traffic for the long runs
  function automatic void random_axi_op(bit allow_control);
    int draw;
    bit [7:0] addr;
    draw = $urandom_range(0, 99);
    if (draw < 45) begin
      addr = 8'(4 * $urandom_range(0, 11));
      void'(axi_push(0, addr, 0, 0, $urandom_range(0, 2), 0, $urandom_range(0, 2)));
    end else if (draw < 60 && allow_control) begin
      bit [31:0] value;
      value = ($urandom_range(0, 3) == 0) ? 32'($urandom()) : 32'hF;
      void'(axi_push(1, ADDR_CTRL, value, 4'($urandom_range(0, 15)), $urandom_range(0, 2), $urandom_range(0, 2), $urandom_range(0, 2)));
    end else if (draw < 75 && allow_control) begin
      void'(axi_push(1, ADDR_THRESH, 32'($urandom()), 4'($urandom_range(0, 15)), $urandom_range(0, 2), $urandom_range(0, 2), $urandom_range(0, 2)));
    end else if (draw < 90) begin
      addr = 8'(ADDR_LOOKUPS + 4 * $urandom_range(0, 6));
      void'(axi_push(1, addr, 32'($urandom()), 4'($urandom_range(0, 15)), $urandom_range(0, 2), $urandom_range(0, 2), $urandom_range(0, 2)));
    end else begin
      addr = 8'($urandom_range(0, 255));
      if ($urandom_range(0, 1)) void'(axi_push(0, addr, 0, 0, 0, 0, 0));
      else void'(axi_push(1, addr, 32'($urandom()), 4'hF, 0, 0, 0));
    end
  endfunction

  function automatic void randomize_core();
    core.lane_mask_random = $urandom_range(0, 1);
    core.lane_percent = $urandom_range(60, 100);
    core.writeback_percent = $urandom_range(50, 100);
    core.skip_age = $urandom_range(6, 24);
    core.max_inflight = $urandom_range(24, 200);
    core.squash_delay_min = $urandom_range(0, 2);
    core.squash_delay_max = core.squash_delay_min + $urandom_range(0, 3);
    core.random_squash_permille = $urandom_range(0, 30);
    core.random_kind_percent = $urandom_range(15, 70);
  endfunction

  // ==========================================================================
  // Run workload: sustained traffic, throughput and latency figures
  // ==========================================================================

  task automatic run_workload();
    int     window_cycles;
    int     unoffered_edges;
    longint unoffered_loss;
    longint lookup_milli;
    longint window_milli;
    longint offered_milli;
    longint loss_milli;
    core.random_kind_percent = 40;
    core.stride_kind_percent = 5;
    core.context_kind_percent = 15;
    core.phased_slots = WORKLOAD_PHASED_SLOTS;
    core.context_by_tag = 1;
    core.replay = 1;
    core.squash_delay_min = 0;
    core.squash_delay_max = 0;
    core.skip_age = WORKLOAD_SKIP_AGE;
    core.max_inflight = WORKLOAD_MAX_INFLIGHT;
    core.sustain = 1;
    core.build_program();
    power_up(10);
    wait_walk();
    next(2);
    window_armed = 1;
    start_core();
    for (int block_index = 0; block_index < 30; block_index++) begin
      next(200);
      void'(axi_push(0, 8'(ADDR_LOOKUPS + 4 * (block_index % COUNTERS)), 0, 0));
    end
    window_armed = 0;
    drain_core();
    read_all_registers();

    // Figures over the window, in exact thousandths
    window_cycles = window_open ? window_last_edge - window_first_edge + 1 : 0;
    expect_true(window_cycles > 5000, $sformatf("sustained window of %0d cycles is too short", window_cycles));
    if (window_cycles == 0) window_cycles = 1;
    unoffered_edges = window_cycles - window_offered_edges;
    unoffered_loss = PORTS * unoffered_edges - (window_validations - window_offered_validations);
    lookup_milli = window_lookups * 1000 / window_cycles;
    window_milli = window_validations * 1000 / window_cycles;
    offered_milli = window_offered_edges > 0 ? window_offered_validations * 1000 / window_offered_edges : 0;
    loss_milli = window_squashes > 0 ? unoffered_loss * 1000 / window_squashes : 0;
    $display("WINDOW: edges %0d to %0d, %0d cycles, %0d lookups, %0d writebacks, %0d validations, %0d short edges",
             window_first_edge, window_last_edge, window_cycles, window_lookups, window_writebacks, window_validations,
             window_short_edges);
    $display("WINDOW: %0d offered edges with %0d validations, %0d edges not offered with %0d validations missing, %0d squashes, %0d queue-full drops",
             window_offered_edges, window_offered_validations, unoffered_edges, unoffered_loss, window_squashes,
             window_queue_full_drops);
    $display("WINDOW: %0d validations missing in %0d refill edges after the start and squashes, %0d edges short elsewhere",
             window_refill_loss, window_refill_edges, window_unvalidated_edges);
    $display("WORKLOAD: %0d lookups, %0d writebacks, %0d early writes, %0d flushes, %0d squashes, %0d retired",
             core.lookups, core.writebacks, core.early_writes, core.flushes_seen, core.squashes, core.retired);
    $display("WORKLOAD: counters lookups %0d predictions %0d hits %0d flushes %0d queue_full %0d conflicts %0d train_drops %0d",
             model.counter[COUNT_LOOKUPS], model.counter[COUNT_PREDICTIONS], model.counter[COUNT_HITS],
             model.counter[COUNT_FLUSHES], model.counter[COUNT_QUEUE_FULL], model.counter[COUNT_CONFLICTS],
             model.counter[COUNT_TRAIN_DROPS]);
    expect_true(core.early_writes > 1000, "the workload made too few predictions");
    expect_true(core.flushes_seen > 10, "the workload made too few mispredictions");
    expect_true(core.squashes > 10, "the workload made too few squashes");
    expect_true(model.counter[COUNT_HITS] > 1000, "the workload made too few correct predictions");
    expect_true(window_short_edges == 0, $sformatf("%0d edges of the window carry fewer than 4 lookups", window_short_edges));
    expect_true(window_lookups == LANES * window_cycles, "lookups of the window are not 4 per cycle");
    expect_true(window_unvalidated_edges == 0, $sformatf("%0d edges of the window outside refills validate fewer than 3 writebacks",
                                                         window_unvalidated_edges));
    expect_true(window_validations + window_refill_loss == PORTS * window_cycles,
                "validations and refill losses of the window do not add up to 3 per cycle");

    // Capacity over the offered edges
    expect_true(window_offered_misses == 0,
                $sformatf("%0d offered writebacks of the window were not validated", window_offered_misses));
    expect_true(window_offered_edges >= OFFERED_EDGES_MIN,
                $sformatf("%0d offered edges, fewer than %0d", window_offered_edges, OFFERED_EDGES_MIN));
    expect_true(window_offered_edges * 100 >= OFFERED_PERCENT_MIN * window_cycles,
                $sformatf("%0d offered edges, fewer than %0d%% of the %0d window edges",
                          window_offered_edges, OFFERED_PERCENT_MIN, window_cycles));

    // Sign-off reads its figures from the workload run alone
    if (test_name == "workload") begin
      $display("FIGURE lookups_per_cycle %0d.%03d", lookup_milli / 1000, lookup_milli % 1000);
      $display("FIGURE validations_per_cycle %0d.%03d", offered_milli / 1000, offered_milli % 1000);
      $display("FIGURE validations_per_window_cycle %0d.%03d", window_milli / 1000, window_milli % 1000);
      $display("FIGURE offered_edges %0d", window_offered_edges);
      $display("FIGURE unoffered_edges %0d", unoffered_edges);
      $display("FIGURE queue_full_drops %0d", window_queue_full_drops);
      $display("FIGURE validation_loss_per_squash %0d.%03d", loss_milli / 1000, loss_milli % 1000);
      $display("FIGURE lookup_to_early_write_cycles %0d", core.ew_latency_max);
      $display("FIGURE writeback_to_flush_cycles %0d", core.flush_latency_max);
      $display("FIGURE cycles %0d", cycle);
    end else begin
      string line;
      line = $sformatf("SUSTAINED seed %0d: lookups_per_cycle %0d.%03d validations_per_cycle %0d.%03d",
                       seed, lookup_milli / 1000, lookup_milli % 1000, offered_milli / 1000, offered_milli % 1000);
      line = {line, $sformatf(" validations_per_window_cycle %0d.%03d offered_edges %0d unoffered_edges %0d",
                              window_milli / 1000, window_milli % 1000, window_offered_edges, unoffered_edges)};
      line = {line, $sformatf(" queue_full_drops %0d validation_loss_per_squash %0d.%03d",
                              window_queue_full_drops, loss_milli / 1000, loss_milli % 1000)};
      line = {line, $sformatf(" lookup_to_early_write_cycles %0d writeback_to_flush_cycles %0d",
                              core.ew_latency_max, core.flush_latency_max)};
      $display("%s", line);
    end
  endtask

  // ==========================================================================
  // Run random: random core, register traffic and one reset
  // ==========================================================================

  task automatic run_random();
    int reset_at;
    int length;
    core.build_program();
    randomize_core();
    $display("RANDOM seed %0d: lanes %0d%% mask %0d, writebacks %0d%%, skip %0d, inflight %0d, squash delay %0d..%0d, random squash %0d/1000",
             seed, core.lane_percent, core.lane_mask_random, core.writeback_percent, core.skip_age, core.max_inflight,
             core.squash_delay_min, core.squash_delay_max, core.random_squash_permille);
    power_up(8 + $urandom_range(0, 4));
    void'(axi_push(1, ADDR_THRESH, 32'($urandom_range(0, 3) | ($urandom_range(0, 3) << 8)), 4'hF));
    start_core();
    reset_at = $urandom_range(700, 1800);
    for (int step = 0; step < 2600; step++) begin
      if (step == reset_at) begin
        length = 8 + $urandom_range(0, 5);
        set_rst_n(0);
        next(length);
        set_rst_n(1);
      end
      if ($urandom_range(0, 39) == 0 && write_queue.size() + read_queue.size() < 4) random_axi_op(1);
      if ($urandom_range(0, 299) == 0) randomize_core();
      next();
    end
    drain_core();
    read_all_registers();
    $display("RANDOM: %0d lookups, %0d writebacks, %0d early writes, %0d flushes, %0d squashes, %0d AXI transfers abandoned",
             core.lookups, core.writebacks, core.early_writes, core.flushes_seen, core.squashes, axi_abandoned);
    expect_true(core.early_writes > 50, "the random run made too few predictions");
  endtask

  // ==========================================================================
  // Run reset: resets alone, at minimum length, and across AXI transfers
  // ==========================================================================

  task automatic run_reset();
    int release_edge;
    int first_ops [2];
    bit [31:0] data;
    bit [8:0] robs [12];
    int count;
    int reset_ops [2];

    // Minimum reset from the power-up state, then a lookup and an AXI access
    // in the first cycle after the reset ends
    set_rst_n(0);
    next(7);
    axi_keep_queue = 1;
    first_ops[0] = axi_push(0, ADDR_CTRL, 0, 0);
    first_ops[1] = axi_push(1, ADDR_THRESH, 32'h0000_0000, 4'hF);
    set_rst_n(1);
    wait_reset_end();
    axi_keep_queue = 0;
    release_edge = model.edge_number;
    expect_true(model.outputs().lk_ready && !model.in_reset(), "lk_ready rose before the internal reset fell");
    for (int lane = 0; lane < LANES; lane++) robs[lane] = lookup(lane, make_pc(lane, 3, 0));
    expect_true(drive.arvalid && drive.awvalid && drive.wvalid, "AXI access not presented in the first cycle after reset");
    next();
    expect_true(model.lookup_valid == 4'hF, "lookups of the first cycle after reset were not accepted");
    axi_wait(first_ops[0]);
    axi_wait(first_ops[1]);
    expect_true(!op_abandoned[first_ops[0]] && !op_abandoned[first_ops[1]], "first AXI accesses after reset did not complete");

    // Around the end of the table walk: lookups accepted at R+126 to R+128
    while (model.edge_number < release_edge + 120) next();
    for (int index = 0; index < 6; index++) void'(axi_push(0, ADDR_STATUS, 0, 0));
    while (model.edge_number < release_edge + 125) next();
    count = 4;
    for (int step = 0; step < 3; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        robs[count] = lookup(lane, make_pc(lane, 7 + step, 0));
        count++;
        if (count >= 12) count = 4;
      end
      next();
    end
    next(2);
    expect_true(model.walk_done, "the table walk did not end at R+128");
    // Lookups accepted at R+126 and R+127 are ineligible, those at R+128 predict zero
    expect_true(model.ew_valid == 4'h0, "early write for a lookup accepted before R+128");
    next();
    expect_true(model.ew_valid == 4'hF, "no early write for the lookups accepted at R+128");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_true(model.ew_value[lane] == 0, "the first prediction after the walk is not the walked zero");
    end
    next();
    for (int lane = 0; lane < PORTS; lane++) writeback(lane, next_rob - 9'd4 + 9'(lane), 0);
    next();
    writeback(0, next_rob - 9'd1, 0);
    next(5);
    retire_all();
    next(4);

    // Reset alone in mid-traffic, three times at different phases and lengths
    core.build_program();
    start_core();
    for (int round = 0; round < 3; round++) begin
      int low;
      next(150 + 37 * round + $urandom_range(0, 3));
      void'(axi_push(0, ADDR_LOOKUPS, 0, 0));
      low = 8 + round;
      set_rst_n(0);
      next(low);
      axi_keep_queue = 1;
      void'(axi_push(0, ADDR_STATUS, 0, 0));
      set_rst_n(1);
      wait_reset_end();
      axi_keep_queue = 0;
      expect_true(drive.arvalid || read_busy, "AXI read not presented in the first cycle after reset");
      expect_true(drive.lk_valid != 0, "the core presented no lookup in the first cycle after reset");
    end
    wait_walk();
    next(200);
    drain_core();

    // Reset asserted in each cycle of an AXI write and read
    for (int offset = 0; offset < 12; offset++) begin
      int ops [3];
      ops[0] = axi_push(1, (offset % 2) ? ADDR_THRESH : ADDR_LOOKUPS, 32'($urandom()), 4'hF);
      ops[1] = axi_push(0, (offset % 3) ? ADDR_LOOKUPS : ADDR_THRESH, 0, 0);
      next(offset);
      set_rst_n(0);
      next(8);
      set_rst_n(1);
      wait_reset_end();
      expect_true(op_finished[ops[0]] && op_finished[ops[1]], "AXI transfer neither completed nor abandoned");
      next(2);
      ops[2] = axi_push(0, ADDR_THRESH, 0, 0);
      axi_wait(ops[2]);
      expect_true(!op_abandoned[ops[2]] && op_data[ops[2]] == 32'h0303, "THRESH is not at its reset value after reset");
      ops[2] = axi_push(1, ADDR_CTRL, 32'h7, 4'hF);
      axi_wait(ops[2]);
      ops[2] = axi_push(0, ADDR_CTRL, 0, 0);
      axi_wait(ops[2]);
      expect_true(op_data[ops[2]] == 32'h7, "CTRL write after reset did not take");
      next(3);
    end
    expect_seen(SEEN_AXI_ABANDONED, 0, "an AXI transfer cut by reset");

    // Outputs registered at edge A are low from A on. A flush, an early write
    // and both AXI responses are registered at A: rst_n falls in a cycle with
    // axi_phase high, so A is the third edge that samples it low, and the
    // mispredicted writeback is captured at the first.
    wait_walk();
    axi_write(ADDR_THRESH, 32'h0000_0000);
    robs[0] = lookup(0, make_pc(0, 90, 0));
    next(5);
    reset_ops[0] = axi_push(1, ADDR_LOOKUPS, 32'd0, 4'hF, 0, 0, 40);
    reset_ops[1] = axi_push(0, ADDR_STATUS, 0, 0, 0, 0, 40);
    while (!(model.bvalid && model.rvalid)) next();
    if (model.outputs().axi_phase) next();
    robs[1] = lookup(1, make_pc(1, 90, 0));
    next();
    expect_true(model.outputs().axi_phase, "axi_phase low in the cycle before rst_n falls");
    set_rst_n(0);
    writeback(0, robs[0], 64'd1);
    next(2);
    expect_true(!model.in_reset(), "the internal reset rose before edge A");
    next();
    expect_true(model.in_reset(), "the internal reset did not rise at the third edge with rst_n low");
    expect_true(model.fl_valid && model.fl_rob == robs[0], "no flush registered at edge A");
    expect_true(model.ew_valid[1], "no early write registered at edge A");
    expect_true(model.bvalid && model.rvalid, "AXI responses not held at edge A");
    next(5);
    set_rst_n(1);
    wait_reset_end();
    squash(robs[0]);
    next();
    retire_all();
    next(2);
    expect_true(op_abandoned[reset_ops[0]] && op_abandoned[reset_ops[1]], "AXI transfers held at edge A not abandoned");

    run_test_mode_reset();
  endtask

  // Reset through the test-mode bypass in mid-traffic, with scan_en low: one
  // edge low, then eight. Each acts on the ports at once, every register
  // takes its reset value, and the walk starts at the first edge that
  // samples rst_n high. CTRL and THRESH hold other values before the first.
  task automatic run_test_mode_reset();
    bit [31:0] data;
    int reset_edges_before;
    int sent_before;
    wait_walk();
    axi_write(ADDR_CTRL, 32'hE);
    axi_write(ADDR_THRESH, 32'h0000_0101);
    axi_write(ADDR_LOOKUPS, 32'hABCD_0000);
    core.lane_percent = 100;
    core.build_program();
    start_core();
    next(120);
    set_test_mode(1);
    next(20);
    for (int round = 0; round < 2; round++) begin
      int low;
      int release_edge;
      low = (round == 0) ? 1 : 8;
      reset_edges_before = seen_count(SEEN_TEST_MODE_RESET);
      set_rst_n(0);
      next();
      expect_true(!model.in_reset(), "test-mode reset before the first edge that samples rst_n low");
      if (low == 1) set_rst_n(1);
      next();
      expect_true(model.in_reset() && compared.lk_ready === 1'b0 && compared.awready === 1'b0,
                  "lk_ready or awready high after the first edge that samples rst_n low in test mode");
      if (low > 1) begin
        next(low - 2);
        set_rst_n(1);
        next();
      end
      next();
      expect_true(seen_count(SEEN_TEST_MODE_RESET) - reset_edges_before == low,
                  $sformatf("%0d edges in test-mode reset for %0d edges of rst_n low", seen_count(SEEN_TEST_MODE_RESET) - reset_edges_before, low));
      release_edge = model.edge_number;
      expect_true(!model.in_reset() && compared.lk_ready === 1'b1, "lk_ready low at the first edge that samples rst_n high in test mode");
      expect_true(model.lookup_valid != 0, "no lookup accepted at the first edge that samples rst_n high in test mode");
      expect_true(!model.walk_done && model.walk_row == 1, "the walk did not write row 0 at the first edge that samples rst_n high");
      while (model.edge_number < release_edge + 126) next();
      expect_true(!model.walk_done, "the walk ended before R+128 in test mode");
      next();
      expect_true(model.walk_done, "the walk did not end at R+128 in test mode");
      sent_before = model.sent_total;
      for (int step = 0; step < 400 && model.sent_total == sent_before; step++) next();
      expect_true(model.sent_total > sent_before, "no early write after a test-mode reset, so CTRL kept predict_enable low");
      next(20 + 17 * round);
    end
    drain_core();
    set_test_mode(0);
    next(4);
    axi_read(ADDR_CTRL, data);
    expect_true(data == 32'hF, $sformatf("CTRL reads %h after a test-mode reset", data));
    axi_read(ADDR_THRESH, data);
    expect_true(data == 32'h0303, $sformatf("THRESH reads %h after a test-mode reset", data));
    axi_read(ADDR_LOOKUPS, data);
    expect_true(data < 32'h0001_0000, $sformatf("LOOKUPS reads %h, not counted from zero after a test-mode reset", data));
    read_all_registers();
  endtask

  // ==========================================================================
  // Run axi: registers, strobes, errors and requests that meet
  // ==========================================================================

  task automatic run_axi();
    bit [31:0] data;
    int ops [4];
    bit [7:0] unmapped [10];
    int earlier;
    unmapped = '{8'h0C, 8'h2C, 8'h30, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h11, 8'h29, 8'h80};
    power_up(10);

    // Reset values
    read_all_registers();
    expect_true(op_data[op_count - 1] == 0 && op_data[op_count - 10] == 32'hF, "reset values read back wrong");

    // CTRL and THRESH under every strobe pattern
    for (int strobe = 0; strobe < 16; strobe++) begin
      axi_write(ADDR_CTRL, 32'($urandom()), 4'(strobe));
      axi_read(ADDR_CTRL, data);
      axi_write(ADDR_THRESH, 32'($urandom()), 4'(strobe));
      axi_read(ADDR_THRESH, data);
    end

    // Counters under strobes
    for (int index = 0; index < COUNTERS; index++) begin
      axi_write(8'(ADDR_LOOKUPS + 4 * index), 32'($urandom()), 4'($urandom_range(0, 15)));
      axi_read(8'(ADDR_LOOKUPS + 4 * index), data);
      axi_write(8'(ADDR_LOOKUPS + 4 * index), 32'($urandom()), 4'hF);
      axi_read(8'(ADDR_LOOKUPS + 4 * index), data);
    end

    // Unmapped and misaligned addresses, and a write to STATUS
    earlier = seen_count(SEEN_SLVERR);
    foreach (unmapped[index]) begin
      axi_read(unmapped[index], data);
      expect_true(op_resp[op_count - 1] == RESP_SLVERR, $sformatf("read of %h did not return SLVERR", unmapped[index]));
      axi_write(unmapped[index], 32'hFFFF_FFFF, 4'hF);
      expect_true(op_resp[op_count - 1] == RESP_SLVERR, $sformatf("write of %h did not return SLVERR", unmapped[index]));
    end
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    expect_true(op_resp[op_count - 1] == RESP_SLVERR, "write to STATUS did not return SLVERR");
    read_all_registers();
    expect_seen(SEEN_SLVERR, earlier, "SLVERR responses");

    // Address before data, data before address, and slow response handshakes
    ops[0] = axi_push(1, ADDR_THRESH, 32'h0000_0201, 4'hF, 3, 0, 0);
    axi_wait(ops[0]);
    ops[0] = axi_push(1, ADDR_THRESH, 32'h0000_0102, 4'hF, 0, 4, 3);
    axi_wait(ops[0]);
    ops[0] = axi_push(0, ADDR_THRESH, 0, 0, 2, 0, 4);
    axi_wait(ops[0]);
    expect_true(op_data[ops[0]] == 32'h0000_0102, "THRESH write with late data read back wrong");

    // A write and a read of one register at one edge: the read returns the old value
    earlier = seen_count(SEEN_READ_WRITE_REGISTER);
    ops[0] = axi_push(1, ADDR_THRESH, 32'h0000_0705, 4'hF);
    ops[1] = axi_push(0, ADDR_THRESH, 0, 0);
    axi_wait(ops[0]);
    axi_wait(ops[1]);
    expect_true(op_data[ops[1]] == 32'h0000_0102, "read meeting a write did not return the old value");
    expect_seen(SEEN_READ_WRITE_REGISTER, earlier, "a read and a write meeting on one register");
    axi_write(ADDR_THRESH, 32'h0000_0303, 4'hF);

    // Counter writes against increments at the same edge, and wrap
    core.build_program();
    wait_walk();
    start_core();
    next(20);
    earlier = seen_count(SEEN_COUNTER_WRITE_WINS);
    for (int round = 0; round < 6; round++) begin
      ops[0] = axi_push(1, ADDR_LOOKUPS, 32'h0000_1000 * round, (round == 3) ? 4'b0001 : 4'hF, round % 2, 0, 0);
      ops[1] = axi_push(0, ADDR_LOOKUPS, 0, 0, 1 + round % 3, 0, 0);
      axi_wait(ops[0]);
      axi_wait(ops[1]);
      next(round);
    end
    ops[0] = axi_push(1, ADDR_PREDICTIONS, 32'hFFFF_FFF0, 4'hF);
    ops[1] = axi_push(1, ADDR_LOOKUPS, 32'hFFFF_FFF8, 4'hF);
    axi_wait(ops[0]);
    axi_wait(ops[1]);
    next(40);
    axi_read(ADDR_LOOKUPS, data);
    expect_true(data < 32'h0000_1000, "LOOKUPS did not wrap");
    expect_seen(SEEN_COUNTER_WRITE_WINS, earlier, "a counter write at the edge of an increment");

    // Random traffic, reads and writes running together
    for (int index = 0; index < 120; index++) begin
      random_axi_op(1);
      if ($urandom_range(0, 1)) random_axi_op(0);
      while (write_queue.size() + read_queue.size() > 2) next();
    end
    while (write_busy || read_busy || write_queue.size() > 0 || read_queue.size() > 0) next();
    drain_core();
    read_all_registers();
  endtask

  // ==========================================================================
  // Run rules: one directed case for each function rule
  // ==========================================================================

  task automatic retrain_banks();
    bit [3:0][45:0] pcs;
    bit [3:0][15:0] ghists;
    bit [3:0][63:0] values;
    for (int bank = 0; bank < BANKS; bank++) begin
      pcs[bank] = make_pc(bank, 30 + bank, 13'h0A0 + bank);
      ghists[bank] = 0;
      values[bank] = 64'(1000 + bank);
    end
    train(4'hF, pcs, ghists, values);
    next(4);
  endtask

  // One split round: the queue is filled in slot order, then writebacks free
  // low_count entries from low_first up, the other entries of the four up to
  // and including last, and the entry after last. Predicted lookups on all
  // four banks and then one on bank 0 show the grants on ew_valid.
  int split_round;

  task automatic allocate_split(int low_first, int low_count, int last);
    bit [8:0]  base;
    bit [QUEUE_DEPTH-1:0] chosen;
    bit [8:0]  robs [5];
    bit [63:0] predicted [5];
    bit [4:0]  sent;
    int        port;
    chosen = '0;
    for (int slot = low_first; slot < low_first + low_count; slot++) chosen[slot] = 1;
    for (int slot = last - (LANES - low_count) + 1; slot <= last; slot++) chosen[slot] = 1;
    if (last + 1 < QUEUE_DEPTH) chosen[last + 1] = 1;

    // Fill
    next(2);
    expect_true(model.occupancy == 0, "queue not empty before a split round");
    base = next_rob;
    for (int step = 0; step < QUEUE_DEPTH / 4; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        void'(lookup(lane, make_pc(lane, 120 + step, 13'h1000 + 32 * split_round + 4 * step + lane)));
      end
      next();
    end
    next(4);
    expect_true(model.occupancy == QUEUE_DEPTH, "queue not full before a split round");

    // Free the chosen slots
    port = 0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (chosen[slot]) begin
        writeback(port, base + 9'(slot), 64'(slot));
        port++;
        if (port == PORTS) begin
          next();
          port = 0;
        end
      end
    end
    if (port > 0) next();
    next();

    // Four banks at one edge, then bank 0 alone
    for (int lane = 0; lane < LANES; lane++) robs[lane] = lookup(lane, make_pc(lane, 30 + lane, 13'h0A0 + lane));
    next();
    robs[4] = lookup(0, make_pc(0, 30, 13'h0A0));
    next(3);
    for (int lane = 0; lane < LANES; lane++) begin
      sent[lane] = model.ew_valid[lane];
      predicted[lane] = model.ew_value[lane];
    end
    next();
    sent[4] = model.ew_valid[0];
    predicted[4] = model.ew_value[0];
    expect_true(sent[3:0] == 4'hF, $sformatf("split round at slots %0d and %0d: grants %b, expected all four",
                                             low_first, last, sent[3:0]));
    expect_true(sent[4] == (last + 1 < QUEUE_DEPTH),
                $sformatf("split round at slots %0d and %0d: the next lookup's grant is %0b", low_first, last, sent[4]));

    // Validate what was sent, then retire everything
    port = 0;
    for (int index = 0; index < 5; index++) begin
      if (sent[index]) begin
        writeback(port, robs[index], predicted[index]);
        port++;
        if (port == PORTS) begin
          next();
          port = 0;
        end
      end
    end
    if (port > 0) next();
    next(4);
    retire_all();
    next(2);
    split_round++;
  endtask

  task automatic run_rules();
    bit [45:0] pc_a;
    bit [45:0] pcs_bank [4];
    bit [8:0]  rob [16];
    bit [7:0]  tag_reused;
    bit [31:0] data;
    int        earlier [8];
    int        writeback_edge;
    bit [8:0]  robs_probe [4];
    pc_a = make_pc(0, 5, 13'h111);
    for (int bank = 0; bank < BANKS; bank++) pcs_bank[bank] = make_pc(bank, 30 + bank, 13'h0A0 + bank);
    power_up(10);
    wait_walk();
    next(2);

    // Rules 2 and 8: both components install, then rise to the threshold
    earlier[0] = seen_count(SEEN_STRIDE_INSTALL);
    earlier[1] = seen_count(SEEN_CONTEXT_INSTALL);
    earlier[2] = seen_count(SEEN_CONTEXT_MATCH);
    train_one(pc_a, 16'h0001, 100);
    expect_seen(SEEN_STRIDE_INSTALL, earlier[0], "stride install on a tag miss");
    expect_seen(SEEN_CONTEXT_INSTALL, earlier[1], "context install on a tag miss with confidence 0");
    repeat (3) train_one(pc_a, 16'h0001, 100);
    expect_seen(SEEN_CONTEXT_MATCH, earlier[2], "context match");

    // Context provides at its threshold
    earlier[0] = seen_count(SEEN_SENT_CONTEXT);
    earlier[1] = seen_count(SEEN_HIT);
    train_one(pc_a, 16'h0001, 100);
    expect_seen(SEEN_SENT_CONTEXT, earlier[0], "context provider");
    expect_seen(SEEN_HIT, earlier[1], "correct prediction");

    // Another history: the stride component provides, mispredicts and learns 5
    earlier[0] = seen_count(SEEN_SENT_STRIDE);
    earlier[1] = seen_count(SEEN_FLUSH);
    earlier[2] = seen_count(SEEN_CONTEXT_LOWER);
    earlier[3] = seen_count(SEEN_STRIDE_MISMATCH);
    train_one(pc_a, 16'h0002, 105);
    expect_seen(SEEN_SENT_STRIDE, earlier[0], "stride provider");
    expect_seen(SEEN_FLUSH, earlier[1], "flush on a wrong stride prediction");
    expect_seen(SEEN_CONTEXT_LOWER, earlier[2], "context confidence lowered on a tag miss");
    expect_seen(SEEN_STRIDE_MISMATCH, earlier[3], "stride mismatch");

    // Stride confidence rises to 7 and saturates, the context installs and mismatches
    earlier[0] = seen_count(SEEN_STRIDE_SATURATED);
    earlier[1] = seen_count(SEEN_CONTEXT_MISMATCH);
    earlier[2] = seen_count(SEEN_CONTEXT_INSTALL);
    for (int round = 1; round <= 10; round++) train_one(pc_a, 16'h0002, 64'(105 + 5 * round));
    expect_seen(SEEN_STRIDE_SATURATED, earlier[0], "stride confidence saturated at 7");
    expect_seen(SEEN_CONTEXT_MISMATCH, earlier[1], "context mismatch");
    expect_seen(SEEN_CONTEXT_INSTALL, earlier[2], "context install after its confidence fell to 0");

    // Rule 2: enables. Stride off, then predict off, then train off, then both components off
    earlier[0] = seen_count(SEEN_BELOW_THRESHOLD);
    axi_write(ADDR_CTRL, 32'hB);
    train_one(pc_a, 16'h0002, 160);
    expect_seen(SEEN_BELOW_THRESHOLD, earlier[0], "a hit below its threshold");
    earlier[0] = seen_count(SEEN_NOT_SENT_DISABLED);
    axi_write(ADDR_CTRL, 32'hE);
    train_one(pc_a, 16'h0002, 165);
    expect_seen(SEEN_NOT_SENT_DISABLED, earlier[0], "a provider with predict_enable clear");
    axi_write(ADDR_CTRL, 32'hD);
    train_one(pc_a, 16'h0002, 999);
    axi_write(ADDR_CTRL, 32'h3);
    train_one(pc_a, 16'h0002, 998);
    axi_write(ADDR_CTRL, 32'hF);
    train_one(pc_a, 16'h0002, 170);
    train_one(pc_a, 16'h0002, 175);

    // Thresholds at 0: any tag hit provides
    axi_write(ADDR_THRESH, 32'h0000_0000);
    for (int bank = 0; bank < BANKS; bank++) train_one(pcs_bank[bank], 16'h0000, 64'(1000 + bank));

    // Rule 1: three lanes on bank 1, one on bank 3
    train_one(make_pc(1, 10, 13'h222), 0, 7);
    train_one(make_pc(1, 11, 13'h223), 0, 8);
    train_one(make_pc(3, 12, 13'h224), 0, 9);
    earlier[0] = seen_count(SEEN_CONFLICT);
    earlier[1] = seen_count(SEEN_WRITEBACK_NO_ENTRY);
    rob[0] = lookup(0, make_pc(1, 10, 13'h222));
    rob[1] = lookup(1, make_pc(1, 11, 13'h223));
    rob[2] = lookup(2, make_pc(3, 12, 13'h224));
    rob[3] = lookup(3, make_pc(1, 12, 13'h225));
    next(4);
    expect_ew(1, 7, "lane 0 wins bank 1");
    expect_ew(3, 9, "lane 2 takes bank 3");
    next();
    writeback(0, rob[0], 7);
    writeback(1, rob[1], 12345);
    writeback(2, rob[2], 9);
    next();
    writeback(0, rob[3], 54321);
    next(5);
    retire_all();
    next(2);
    expect_seen(SEEN_CONFLICT, earlier[0], "bank conflict");
    expect_seen(SEEN_WRITEBACK_NO_ENTRY, earlier[1], "writeback of a conflict loser ignored");
    axi_read(ADDR_CONFLICTS, data);
    expect_true(data == 2, $sformatf("BANK_CONFLICTS reads %0d, expected 2", data));

    // Rule 3: full queue. Two entries left, then four banks ask and banks 2 and 3 get none
    earlier[0] = seen_count(SEEN_QUEUE_FULL);
    for (int step = 0; step < (QUEUE_DEPTH + 1) / 4; step++) begin
      for (int lane = 0; lane < LANES && 4 * step + lane < QUEUE_DEPTH - 2; lane++) begin
        void'(lookup(lane, make_pc(lane, 20 + step, 13'h300 + 4 * step + lane)));
      end
      next();
    end
    earlier[1] = model.counter[COUNT_QUEUE_FULL];
    for (int lane = 0; lane < LANES; lane++) void'(lookup(lane, make_pc(lane, 40, 13'h340 + lane)));
    next();
    for (int lane = 0; lane < LANES; lane++) void'(lookup(lane, make_pc(lane, 41, 13'h350 + lane)));
    next(4);
    expect_seen(SEEN_QUEUE_FULL, earlier[0], "queue-full drop");
    expect_true(model.occupancy == QUEUE_DEPTH, "queue not full after the fill");
    next(2);
    expect_true(model.counter[COUNT_QUEUE_FULL] == earlier[1] + 6, "QUEUE_FULL does not count 2 and then 4 drops");

    // Rule 5: retirement frees entries that were never validated
    earlier[0] = seen_count(SEEN_RETIRE_FREE);
    retire_all();
    next(2);
    expect_seen(SEEN_RETIRE_FREE, earlier[0], "retirement free");
    expect_true(model.occupancy == 0, "queue not empty after retirement");

    // Rule 5: a squash frees the entries at or younger than its index
    earlier[0] = seen_count(SEEN_SQUASH_FREE);
    for (int lane = 0; lane < LANES; lane++) rob[lane] = lookup(lane, make_pc(lane, 42, 13'h360 + lane));
    next(4);
    squash(rob[2]);
    next();
    writeback(0, rob[0], 1);
    writeback(1, rob[1], 2);
    next(4);
    retire_all();
    next(2);
    expect_seen(SEEN_SQUASH_FREE, earlier[0], "squash free");

    // Rules 5 and 6 across the ROB wrap: the oldest of three mismatches is 511
    advance_rob(9'd508);
    earlier[0] = seen_count(SEEN_FLUSH_CHOICE);
    for (int lane = 0; lane < LANES; lane++) rob[lane] = lookup(lane, pcs_bank[lane]);
    next();
    for (int lane = 0; lane < LANES; lane++) rob[4 + lane] = lookup(lane, pcs_bank[lane]);
    next(4);
    writeback(0, rob[0], 1000);
    writeback(1, rob[1], 1001);
    writeback(2, rob[2], 1002);
    next();
    writeback(0, rob[4], 7);
    writeback(1, rob[5], 7);
    writeback(2, rob[3], 7);
    next(3);
    expect_true(model.fl_valid && model.fl_rob == 9'd511, $sformatf("flush names %0d, expected the oldest, 511", model.fl_rob));
    squash(model.fl_rob + 9'd1);
    next();
    expect_seen(SEEN_FLUSH_CHOICE, earlier[0], "oldest of several flush candidates");
    next(2);
    retire(9'd0);
    next(2);
    next_rob = 9'd8;
    retire_all();
    next(2);

    retrain_banks();

    // Rule 6: a mismatch covered by a squash at the next edge raises nothing
    earlier[0] = seen_count(SEEN_FLUSH_MASKED_NEXT);
    rob[0] = lookup(0, pcs_bank[0]);
    next(5);
    writeback(0, rob[0], 5);
    next();
    squash(rob[0]);
    next(2);
    expect_true(!model.fl_valid, "flush raised for a mismatch squashed at the next edge");
    next();
    expect_seen(SEEN_FLUSH_MASKED_NEXT, earlier[0], "flush masked by the squash of the next edge");
    retire_all();
    next(2);

    // Rule 6: a squash two edges after the writeback does not stop the flush
    rob[0] = lookup(0, pcs_bank[0]);
    next(5);
    writeback(0, rob[0], 6);
    next(2);
    squash(rob[0]);
    next();
    expect_true(model.fl_valid && model.fl_rob == rob[0], "flush registered at the squash edge is missing");
    next(2);
    retire_all();
    next(2);

    // Rule 6: a writeback and a retirement of its entry at one edge
    earlier[0] = seen_count(SEEN_WRITEBACK_FREED_SAME_EDGE);
    rob[0] = lookup(0, make_pc(0, 70, 13'h700));
    next(5);
    writeback(0, rob[0], 77);
    retire_all();
    next(3);
    expect_seen(SEEN_WRITEBACK_FREED_SAME_EDGE, earlier[0], "writeback whose entry retires at the same edge");

    retrain_banks();

    // Rule 7: squash at S against lookups accepted at S-3, S-2, S-1 and S
    earlier[0] = seen_count(SEEN_KILL_STAGE1);
    earlier[1] = seen_count(SEEN_KILL_STAGE2);
    earlier[2] = seen_count(SEEN_NEW_PATH_KEPT);
    rob[0] = lookup(0, pcs_bank[0]);
    next();
    rob[1] = lookup(1, pcs_bank[1]);
    next();
    rob[2] = lookup(2, pcs_bank[2]);
    next();
    squash(rob[0]);
    rob[3] = lookup(3, pcs_bank[3]);
    next();
    expect_ew(0, 1000, "early write of the lookup accepted at S-3 is not stopped");
    next();
    expect_no_ew(1, "lookup accepted at S-2 killed");
    next();
    expect_no_ew(2, "lookup accepted at S-1 killed");
    next();
    expect_ew(3, 1003, "lookup accepted at S is new-path");
    expect_seen(SEEN_KILL_STAGE1, earlier[0], "kill in the read stage");
    expect_seen(SEEN_KILL_STAGE2, earlier[1], "kill in the compare stage");
    expect_seen(SEEN_NEW_PATH_KEPT, earlier[2], "new-path lookup kept");
    next(2);
    writeback(0, rob[3], 1003);
    next(4);
    retire_all();
    next(2);

    // Rule 10: a tag and a ROB index reused exactly 2 edges after their squash
    rob[0] = lookup(0, pcs_bank[0]);
    tag_reused = next_ptag - 8'd1;
    next();
    squash(rob[0]);
    next(2);
    void'(lookup_with(0, pcs_bank[0], 0, rob[0], tag_reused));
    next(4);
    expect_ew(0, 1000, "lookup reusing a squashed tag");
    next();
    writeback(0, rob[0], 1000);
    next(4);
    retire_all();
    next(2);

    // Rule 8: three trainings of one row at one edge, applied lower port first
    earlier[0] = seen_count(SEEN_UPDATES_ONE_ROW);
    for (int index = 0; index < 3; index++) begin
      rob[index] = lookup(2, make_pc(2, 50, 13'h555));
      next();
    end
    next(4);
    writeback(0, rob[2], 30);
    writeback(1, rob[0], 10);
    writeback(2, rob[1], 20);
    next(5);
    retire_all();
    next(2);
    expect_seen(SEEN_UPDATES_ONE_ROW, earlier[0], "several trainings to one row");
    rob[0] = lookup(2, make_pc(2, 50, 13'h555));
    next(4);
    expect_ew(2, 20, "row holds the update of the highest port");
    next();
    writeback(0, rob[0], 20);
    next(4);
    retire_all();
    next(2);

    // Rule 9: twelve bank 0 entries validated three a cycle fill the write buffer
    earlier[0] = seen_count(SEEN_TRAIN_DROP);
    earlier[1] = seen_count(SEEN_BUFFER_FULL_SPACE);
    for (int index = 0; index < 12; index++) begin
      rob[index] = lookup(0, make_pc(0, 80 + index, 13'h800 + index));
      next();
    end
    next(4);
    for (int index = 0; index < 12; index += 3) begin
      writeback(0, rob[index], 64'(index));
      writeback(1, rob[index + 1], 64'(index + 1));
      writeback(2, rob[index + 2], 64'(index + 2));
      next();
    end
    next(8);
    retire_all();
    next(2);
    expect_seen(SEEN_TRAIN_DROP, earlier[0], "write buffer drop");
    expect_seen(SEEN_BUFFER_FULL_SPACE, earlier[1], "a full buffer with the place of its own write");
    axi_read(ADDR_TRAIN_DROPS, data);
    expect_true(data == model.counter[COUNT_TRAIN_DROPS] && data > 0, "TRAIN_DROPS does not count the drops");

    // Rule 9: with both components disabled no update is formed, so nothing is dropped
    axi_write(ADDR_CTRL, 32'h3);
    earlier[0] = model.counter[COUNT_TRAIN_DROPS];
    for (int index = 0; index < 12; index++) begin
      rob[index] = lookup(0, make_pc(0, 80 + index, 13'h800 + index));
      next();
    end
    next(4);
    for (int index = 0; index < 12; index += 3) begin
      writeback(0, rob[index], 64'(index));
      writeback(1, rob[index + 1], 64'(index + 1));
      writeback(2, rob[index + 2], 64'(index + 2));
      next();
    end
    next(8);
    retire_all();
    next(2);
    axi_write(ADDR_CTRL, 32'hF);
    axi_read(ADDR_TRAIN_DROPS, data);
    expect_true(data == earlier[0], "updates formed with both components disabled");

    // Rule 9: a row read and written at one edge gives the old word
    axi_write(ADDR_THRESH, 32'h0000_0303);
    for (int round = 0; round < 3; round++) train_one(make_pc(1, 60, 13'h666), 0, 42);
    earlier[0] = seen_count(SEEN_READ_WRITE_EDGE);
    rob[0] = lookup(1, make_pc(1, 60, 13'h666));
    next(5);
    writeback(0, rob[0], 42);
    writeback_edge = model.edge_number + 1;
    next(3);
    rob[1] = lookup(1, make_pc(1, 60, 13'h666));
    next();
    rob[2] = lookup(1, make_pc(1, 60, 13'h666));
    next();
    expect_seen(SEEN_READ_WRITE_EDGE, earlier[0], "lookup reading a row at its write edge");
    next(2);
    expect_no_ew(1, "lookup reading at the write edge sees the old confidence");
    next();
    expect_ew(1, 42, "lookup after the write edge sees the new confidence");
    next(2);
    writeback(0, rob[1], 42);
    writeback(1, rob[2], 42);
    next(4);
    retire_all();
    next(2);

    // Rule 5: a retirement index with bit 1 set frees exactly the older entries.
    // Each round fills the queue in order with ROB base to base+23, so slot k
    // holds base+k, and retires at an index R with bit 1 set. The entries at
    // R-2 and R-1 are the ones a wrong bit 1 would keep, and the round moves
    // them across all 24 slots. Exactly the freed entries are then asked for
    // again, so any entry kept shows as a queue-full drop.
    earlier[0] = model.counter[COUNT_QUEUE_FULL];
    for (int round = 0; round < QUEUE_DEPTH / 2; round++) begin
      int align;
      int freed;
      bit [8:0] base;
      align = (round < QUEUE_DEPTH / 4) ? 0 : 2;
      freed = 4 * (round % (QUEUE_DEPTH / 4)) + 2 + align;
      advance_rob(((next_rob + 9'd3) & ~9'd3) + 9'(align));
      next(2);
      expect_true(model.occupancy == 0, "queue not empty before a retirement round");
      base = next_rob;
      for (int step = 0; step < QUEUE_DEPTH / 4; step++) begin
        for (int lane = 0; lane < LANES; lane++) void'(lookup(lane, make_pc(lane, 90 + step, 13'h900 + 32 * round + 4 * step + lane)));
        next();
      end
      next(4);
      expect_true(model.occupancy == QUEUE_DEPTH, "queue not full before a retirement round");
      retire(base + 9'(freed));
      next();
      for (int index = 0; index < freed; index += LANES) begin
        for (int lane = 0; lane < LANES && index + lane < freed; lane++) begin
          void'(lookup(lane, make_pc(lane, 100 + index / LANES, 13'hC00 + 32 * round + index + lane)));
        end
        next();
      end
      next(4);
      expect_true(model.occupancy == QUEUE_DEPTH, $sformatf("retirement at ROB %0d did not free %0d entries", base + 9'(freed), freed));
      retire_all();
      next(2);
    end
    expect_true(model.counter[COUNT_QUEUE_FULL] == earlier[0], "queue-full drop in the retirement rounds");
    axi_read(ADDR_QUEUE_FULL, data);

    // Rule 3: allocation into a few scattered free entries. A full queue gets
    // one to four entries freed by writebacks at random places, then four
    // predicted lookups ask for entries. The early writes show how many were
    // granted, and the writebacks of the granted ones count in HITS only if
    // each got an entry of its own.
    axi_write(ADDR_THRESH, 32'h0000_0000);
    earlier[1] = model.counter[COUNT_HITS];
    earlier[2] = model.counter[COUNT_QUEUE_FULL];
    earlier[3] = 0;
    for (int round = 0; round < 32; round++) begin
      bit [8:0] base;
      bit [23:0] chosen;
      bit [63:0] predicted [4];
      bit [3:0] sent;
      int count;
      int port;
      next(2);
      expect_true(model.occupancy == 0, "queue not empty before an allocation round");
      base = next_rob;
      for (int step = 0; step < QUEUE_DEPTH / 4; step++) begin
        for (int lane = 0; lane < LANES; lane++) void'(lookup(lane, make_pc(lane, 110 + step, 13'hE00 + 32 * round + 4 * step + lane)));
        next();
      end
      next(4);
      chosen = 0;
      count = 1 + (round % 4);
      while (count_ones(chosen[3:0]) + count_ones(chosen[7:4]) + count_ones(chosen[11:8]) + count_ones(chosen[15:12]) +
             count_ones(chosen[19:16]) + count_ones(chosen[23:20]) < count) begin
        chosen[$urandom_range(0, QUEUE_DEPTH - 1)] = 1;
      end
      port = 0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (chosen[slot]) begin
          writeback(port, base + 9'(slot), 64'(slot));
          port++;
          if (port == PORTS) begin
            next();
            port = 0;
          end
        end
      end
      if (port > 0) next();
      next();
      for (int lane = 0; lane < LANES; lane++) robs_probe[lane] = lookup(lane, pcs_bank[lane]);
      next(4);
      sent = model.ew_valid;
      for (int lane = 0; lane < LANES; lane++) predicted[lane] = model.ew_value[lane];
      earlier[3] += count_ones(sent);
      expect_true(count_ones(sent) == count, $sformatf("%0d of 4 lookups got one of %0d free entries", count_ones(sent), count));
      next();
      port = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sent[lane] && port < PORTS) begin
          writeback(port, robs_probe[lane], predicted[lane]);
          port++;
        end
      end
      next();
      if (sent[3] && count_ones(sent) == 4) begin
        writeback(0, robs_probe[3], predicted[3]);
        next();
      end
      next(4);
      retire_all();
      next(2);
    end
    expect_true(model.counter[COUNT_HITS] == earlier[1] + earlier[3], "allocation rounds: a granted entry did not hit");
    axi_read(ADDR_HITS, data);
    axi_read(ADDR_QUEUE_FULL, data);

    // Rule 3: four free entries split in every way between the lower half of
    // an aligned block of 2 to 32 entries and its upper half up to an end
    // entry, for every block and end entry within the depth. The entry after
    // the end is free as well. Four lookups must take the four, so that entry
    // is still free for one more lookup at the next edge.
    earlier[1] = model.counter[COUNT_QUEUE_FULL];
    earlier[2] = 0;
    earlier[3] = 0;
    for (int level = 1; level <= $clog2(QUEUE_DEPTH); level++) begin
      for (int last = 0; last < QUEUE_DEPTH; last++) begin
        int half;
        int low_first;
        int high_first;
        half = 1 << (level - 1);
        low_first = (last >> level) << level;
        high_first = low_first + half;
        if (last < high_first) continue;
        for (int low_count = 1; low_count < LANES; low_count++) begin
          if (low_count > half || LANES - low_count > last - high_first + 1) continue;
          allocate_split(low_first, low_count, last);
          earlier[3]++;
          if (last == QUEUE_DEPTH - 1) earlier[2]++;
        end
      end
    end
    expect_true(earlier[3] > 0, "no split round");
    expect_true(model.counter[COUNT_QUEUE_FULL] == earlier[1] + earlier[2],
                "split rounds: a lookup found no entry where one was free");
    axi_read(ADDR_QUEUE_FULL, data);
    axi_write(ADDR_THRESH, 32'h0000_0303);


    read_all_registers();
  endtask

  // ==========================================================================
  // Run review: the failing case of each review finding a simulation can show
  // ==========================================================================

  task automatic run_review();
    bit [8:0]  rob [8];
    bit [31:0] data;
    int        earlier [4];
    int        accept_edge;
    int        edge_first;
    int        edge_second;
    bit [45:0] pc;
    int        retired_before;

    // DR-7: minimum reset from the power-up state; during the walk lookups
    // are accepted and never predicted, and the AXI side has left reset
    set_rst_n(0);
    next(7);
    set_rst_n(1);
    wait_reset_end();
    earlier[0] = seen_count(SEEN_INELIGIBLE);
    axi_read(ADDR_CTRL, data);
    expect_true(data == 32'hF, "CTRL is not at its reset value during the walk");
    axi_read(ADDR_STATUS, data);
    expect_true(data == 0, "STATUS shows the walk done too early");
    for (int step = 0; step < 20; step++) begin
      for (int lane = 0; lane < LANES; lane++) void'(lookup(lane, make_pc(lane, step, 0)));
      next();
    end
    next(4);
    retire_all();
    expect_seen(SEEN_INELIGIBLE, earlier[0], "lookups during the table walk");
    wait_walk();
    next(2);
    axi_read(ADDR_STATUS, data);
    expect_true(data == 1, "STATUS does not show the walk done");

    // DR-1: a new PC with a constant stride is predicted by the stride component
    earlier[0] = seen_count(SEEN_SENT_STRIDE);
    pc = make_pc(0, 9, 13'h0911);
    for (int round = 0; round < 5; round++) train_one(pc, 16'h00F0, 64'(1000 + 8 * round));
    expect_true(seen_count(SEEN_SENT_STRIDE) == earlier[0], "stride prediction earlier its confidence reached 3");
    train_one(pc, 16'h00F0, 64'(1000 + 8 * 5));
    expect_seen(SEEN_SENT_STRIDE, earlier[0], "stride prediction of a new constant-stride PC");
    // and a constant value is predicted by the context component
    earlier[0] = seen_count(SEEN_SENT_CONTEXT);
    pc = make_pc(1, 9, 13'h0912);
    for (int round = 0; round < 5; round++) train_one(pc, 16'h00F0, 64'h1234_5678);
    expect_seen(SEEN_SENT_CONTEXT, earlier[0], "context prediction of a constant value");

    // DR-6 and DR-14: early write at edge 3, earliest writeback at edge 5, flush at edge 7
    rob[0] = lookup(1, pc, 16'h00F0);
    accept_edge = model.edge_number + 1;
    next(4);
    expect_true(model.edge_number == accept_edge + 3, "edge count off");
    expect_ew(1, 64'h1234_5678, "early write 3 edges after the lookup");
    next();
    writeback(0, rob[0], 64'h1234_5679);
    next(3);
    expect_true(model.fl_valid && model.fl_rob == rob[0] && model.edge_number == accept_edge + 7,
                "flush 2 edges after the earliest writeback");
    squash(rob[0] + 9'd1);
    next();
    retire_all();
    next(2);

    // DR-5: a squash at S does not stop the early write registered at S, and the
    // flush select is masked by a squash of the edge after the writeback
    axi_write(ADDR_THRESH, 32'h0000_0000);
    for (int bank = 0; bank < BANKS; bank++) train_one(make_pc(bank, 40, 13'h0400 + bank), 0, 64'(500 + bank));
    rob[0] = lookup(0, make_pc(0, 40, 13'h0400));
    next(3);
    squash(rob[0]);
    next();
    expect_ew(0, 500, "early write registered at the squash edge");
    next();
    rob[1] = lookup(0, make_pc(0, 40, 13'h0400));
    next(5);
    writeback(0, rob[1], 1);
    next();
    squash(rob[1]);
    next(2);
    expect_true(!model.fl_valid, "flush of an instruction squashed at the next edge");
    next();
    retire_all();
    next(2);

    // DR-8: counters see every core cycle, including two flushes at consecutive edges
    retrain_review_banks();
    earlier[0] = model.counter[COUNT_FLUSHES];
    rob[0] = lookup(0, make_pc(0, 40, 13'h0400));
    rob[1] = lookup(1, make_pc(1, 40, 13'h0401));
    next(5);
    writeback(0, rob[0], 1);
    next();
    writeback(0, rob[1], 1);
    next(2);
    expect_true(model.fl_valid && model.fl_rob == rob[0], "first of two flushes");
    squash(rob[0] + 9'd1);
    next();
    expect_true(model.fl_valid && model.fl_rob == rob[1], "flush registered at the squash edge names the squashed instruction");
    next(3);
    retire_all();
    next(2);
    axi_read(ADDR_FLUSHES, data);
    expect_true(data == earlier[0] + 2, $sformatf("FLUSHES counted %0d of 2 flushes", data - earlier[0]));
    retrain_review_banks();
    earlier[0] = model.counter[COUNT_FLUSHES];
    rob[0] = lookup(0, make_pc(0, 40, 13'h0400));
    next();
    rob[1] = lookup(1, make_pc(1, 40, 13'h0401));
    next(4);
    writeback(0, rob[0], 1);
    next();
    writeback(0, rob[1], 1);
    next(2);
    expect_true(model.fl_valid && model.fl_rob == rob[0], "first flush of consecutive edges");
    next();
    expect_true(model.fl_valid && model.fl_rob == rob[1], "second flush of consecutive edges");
    squash(rob[0] + 9'd1);
    next(3);
    retire_all();
    next(2);
    axi_read(ADDR_FLUSHES, data);
    expect_true(data == earlier[0] + 2, $sformatf("FLUSHES counted %0d of 2 flushes", data - earlier[0]));
    earlier[1] = model.counter[COUNT_LOOKUPS];
    for (int step = 0; step < 50; step++) begin
      for (int lane = 0; lane < LANES; lane++) void'(lookup(lane, make_pc(lane, 100 + (step % 20), 13'h1000 + step)));
      next();
    end
    next(4);
    retire_all();
    next(2);
    axi_read(ADDR_LOOKUPS, data);
    expect_true(data == earlier[1] + 200, $sformatf("LOOKUPS counted %0d of 200", data - earlier[1]));

    // DR-13: a tight loop; the stride learned is the distance between updates
    axi_write(ADDR_THRESH, 32'h0000_0301);
    axi_write(ADDR_CTRL, 32'hE);
    pc = make_pc(2, 77, 13'h0777);
    for (int step = 0; step < 24; step++) begin
      rob[step % 8] = lookup(2, pc, 0);
      if (step >= 5) writeback(0, next_rob - 9'd6, 64'(100 + 3 * (step - 5)));
      next();
    end
    for (int step = 24; step < 29; step++) begin
      writeback(0, next_rob - 9'(29 - step), 64'(100 + 3 * (step - 5)));
      next();
    end
    next(6);
    retire_all();
    next(2);
    axi_write(ADDR_CTRL, 32'hF);
    rob[0] = lookup(2, pc, 0);
    next(4);
    expect_ew(2, 64'(100 + 3 * 23 + 3 * 9), "stride learned over nine instances in flight");
    next();
    writeback(0, rob[0], 64'(100 + 3 * 24));
    next(3);
    expect_true(model.fl_valid, "tight loop prediction did not mispredict");
    squash(rob[0] + 9'd1);
    next();
    retire_all();
    next(2);
    axi_write(ADDR_THRESH, 32'h0000_0000);

    // DR-15: retirement of a mispredicted instruction and its successor waits for the flush
    retrain_review_banks();
    rob[0] = lookup(0, make_pc(0, 40, 13'h0400));
    rob[1] = lookup(1, make_pc(1, 40, 13'h0401));
    next(5);
    writeback(0, rob[0], 77);
    next(3);
    expect_true(model.fl_valid && model.fl_rob == rob[0], "flush of the mispredicted instruction");
    squash(rob[0] + 9'd1);
    next();
    retire(rob[0] + 9'd1);
    next(2);
    next_rob = rob[0] + 9'd2;
    retire_all();
    next(2);

    // DR-16: predict on, train off; the flushed instruction completes, so each
    // repetition retires one instruction and the next one makes progress
    retrain_review_banks();
    axi_write(ADDR_CTRL, 32'hD);
    earlier[0] = model.counter[COUNT_FLUSHES];
    retired_before = duties.checked_retirements;
    for (int round = 0; round < 8; round++) begin
      rob[0] = lookup(0, make_pc(0, 40, 13'h0400));
      rob[1] = lookup(1, make_pc(1, 41, 13'h0411 + round));
      next(5);
      writeback(0, rob[0], 64'(round));
      next(3);
      expect_true(model.fl_valid && model.fl_rob == rob[0], "repeated misprediction raises its flush");
      squash(rob[0] + 9'd1);
      next();
      retire(rob[0] + 9'd1);
      next();
      next_rob = rob[0] + 9'd1;
    end
    next(2);
    expect_true(model.counter[COUNT_FLUSHES] == earlier[0] + 8, "each repetition flushes once");
    expect_true(duties.checked_retirements >= retired_before + 8, "repeated mispredictions made no progress");
    axi_write(ADDR_CTRL, 32'hF);
    retire_all();
    next(2);

    // DR-2, DR-4 and DR-17: sustained traffic with retirement, a reset in the
    // middle with the core squashing, and the queue empty once the core drains
    axi_write(ADDR_THRESH, 32'h0000_0303);
    core.build_program();
    start_core();
    earlier[2] = model.update_total;
    earlier[3] = model.drop_total;
    next(400);
    earlier[0] = core.squashes;
    set_rst_n(0);
    next(8);
    set_rst_n(1);
    wait_reset_end();
    next(2);
    expect_true(core.squashes > earlier[0], "the core did not squash after the reset");
    wait_walk();
    next(400);
    drain_core();
    expect_true(model.occupancy == 0, $sformatf("%0d dead queue entries after the core retired everything", model.occupancy));
    expect_seen(SEEN_RETIRE_FREE, 0, "retirement frees");
    axi_read(ADDR_TRAIN_DROPS, data);
    $display("REVIEW: %0d of %0d training updates dropped at full write buffers (%0.2f%%), %0d lookups",
             model.drop_total - earlier[3], model.update_total - earlier[2],
             100.0 * real'(model.drop_total - earlier[3]) / real'(model.update_total - earlier[2]), core.lookups);
    expect_true(model.update_total - earlier[2] > 1000, "too few training updates under sustained traffic");
    expect_true(real'(model.drop_total - earlier[3]) < 0.05 * real'(model.update_total - earlier[2]),
                "write buffers drop 5% or more of the training updates");
    expect_true(core.lookups > 1024, "the ROB index did not wrap under sustained traffic");
    read_all_registers();

    // DR-3: releases on both core edge parities; the master follows axi_phase
    for (int round = 0; round < 2; round++) begin
      set_rst_n(0);
      next(8);
      while (model.edge_number % 2 != round) next();
      set_rst_n(1);
      wait_reset_end();
      edge_first = model.edge_number;
      axi_read(ADDR_CTRL, data);
      expect_true(data == 32'hF, "AXI read after a reset failed");
      axi_write(ADDR_THRESH, 32'h0000_0202);
      axi_read(ADDR_THRESH, data);
      expect_true(data == 32'h0202, "AXI write after a reset failed");
      if (round == 0) edge_second = edge_first;
    end
    expect_true((edge_first - edge_second) % 2 == 1, "both resets released on one parity");
  endtask

  task automatic retrain_review_banks();
    bit [3:0][45:0] pcs;
    bit [3:0][15:0] ghists;
    bit [3:0][63:0] values;
    for (int bank = 0; bank < BANKS; bank++) begin
      pcs[bank] = make_pc(bank, 40, 13'h0400 + bank);
      ghists[bank] = 0;
      values[bank] = 64'(500 + bank);
    end
    train(4'hF, pcs, ghists, values);
    next(4);
  endtask

  // ==========================================================================
  // Run model_vectors: the reference model's vectors through the block
  // ==========================================================================

  localparam int    VECTOR_FIELDS = 62;
  localparam int    VECTOR_LINES  = 8192;
  localparam string VECTOR_FILE   = "tests/cases/model_vectors.hex";

  logic [63:0] vector_words [VECTOR_FIELDS * VECTOR_LINES];

  function automatic logic [63:0] vector_output(int field);
    case (field)
      0:       return 64'(seen.lk_ready);
      1:       return 64'(seen.axi_phase);
      2:       return 64'(seen.ew_valid);
      3, 4, 5, 6:     return 64'(seen.ew_ptag[field - 3]);
      7, 8, 9, 10:    return seen.ew_value[field - 7];
      11:      return 64'(seen.fl_valid);
      12:      return 64'(seen.fl_rob);
      13:      return 64'(seen.awready);
      14:      return 64'(seen.wready);
      15:      return 64'(seen.bvalid);
      16:      return 64'(seen.bresp);
      17:      return 64'(seen.arready);
      18:      return 64'(seen.rvalid);
      19:      return 64'(seen.rdata);
      default: return 64'(seen.rresp);
    endcase
  endfunction

  task automatic run_model_vectors();
    string names [21];
    int    file;
    int    lines;
    int    compared;
    int    vector_mismatches;
    names = '{"lk_ready", "axi_phase", "ew_valid", "ew_ptag[0]", "ew_ptag[1]", "ew_ptag[2]", "ew_ptag[3]",
              "ew_value[0]", "ew_value[1]", "ew_value[2]", "ew_value[3]", "fl_valid", "fl_rob",
              "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready",
              "s_axi_rvalid", "s_axi_rdata", "s_axi_rresp"};
    file = $fopen(VECTOR_FILE, "r");
    if (file == 0) begin
      fail($sformatf("%s is missing, so the model vectors were not run", VECTOR_FILE));
      return;
    end
    $fclose(file);
    foreach (vector_words[index]) vector_words[index] = '1;
    $readmemh(VECTOR_FILE, vector_words);
    lines = 0;
    while (lines < VECTOR_LINES && vector_words[lines * VECTOR_FIELDS + VECTOR_FIELDS - 1] !== '1) lines++;
    if (lines < 100) begin
      fail($sformatf("%s holds %0d complete lines", VECTOR_FILE, lines));
      return;
    end
    compared = 0;
    vector_mismatches = 0;
    duties.core_resets_with_block = 1;
    for (int line = 0; line < lines; line++) begin
      int base;
      logic [63:0] mask;
      base = line * VECTOR_FIELDS;
      if (vector_words[base + 1] != 0 || vector_words[base + 2] != 0) fail($sformatf("vector line %0d sets test_mode or scan_en", line));
      set_rst_n(vector_words[base][0]);
      drive.lk_valid = vector_words[base + 3][3:0];
      for (int lane = 0; lane < LANES; lane++) begin
        drive.lk_pc[lane] = vector_words[base + 4 + lane][45:0];
        drive.lk_ghist[lane] = vector_words[base + 8 + lane][15:0];
        drive.lk_ptag[lane] = vector_words[base + 12 + lane][7:0];
        drive.lk_rob[lane] = vector_words[base + 16 + lane][8:0];
      end
      drive.vl_valid = vector_words[base + 20][2:0];
      for (int port = 0; port < PORTS; port++) begin
        drive.vl_rob[port] = vector_words[base + 21 + port][8:0];
        drive.vl_value[port] = vector_words[base + 24 + port];
      end
      drive.vl_squash_valid = vector_words[base + 27][0];
      drive.vl_squash_rob = vector_words[base + 28][8:0];
      drive.vl_retire_valid = vector_words[base + 29][0];
      drive.vl_retire_rob = vector_words[base + 30][8:0];
      drive.awvalid = vector_words[base + 31][0];
      drive.awaddr = vector_words[base + 32][7:0];
      drive.wvalid = vector_words[base + 33][0];
      drive.wdata = vector_words[base + 34][31:0];
      drive.wstrb = vector_words[base + 35][3:0];
      drive.bready = vector_words[base + 36][0];
      drive.arvalid = vector_words[base + 37][0];
      drive.araddr = vector_words[base + 38][7:0];
      drive.rready = vector_words[base + 39][0];
      next();
      mask = vector_words[base + 61];
      for (int field = 0; field < 21; field++) begin
        if (mask[field]) begin
          compared++;
          if (vector_output(field) !== vector_words[base + 40 + field]) begin
            vector_mismatches++;
            if (vector_mismatches <= 20) begin
              $display("VECTOR MISMATCH line %0d %s: model file %h, seen %h", line, names[field],
                       vector_words[base + 40 + field], vector_output(field));
            end
          end
        end
      end
    end
    $display("MODEL VECTORS: %0d lines, %0d defined outputs compared, %0d mismatches", lines, compared, vector_mismatches);
    if (vector_mismatches > 0) fail($sformatf("%0d outputs differ from the model vectors", vector_mismatches));
    if (compared == 0) fail("no defined output in the model vectors");
  endtask

  initial begin
    void'($urandom(seed));
    wait (started);
    next();
    case (test_name)
      "workload":      run_workload();
      "sustained":     run_workload();
      "rules":         run_rules();
      "review":        run_review();
      "reset":         run_reset();
      "axi":           run_axi();
      "random":        run_random();
      "model_vectors": run_model_vectors();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    next(4);
    if (!model.known) fail("the reference never left its first reset");
    $display("RUN %s seed %0d: %0d cycles, %0d mismatches, %0d failed checks, %0d duty violations",
             test_name, seed, cycle, mismatches, failures, duties.violations);
    $display("RUN %s: sent %0d, flushes %0d, queue peak %0d of %0d, writebacks checked %0d, retirements checked %0d",
             test_name, model.sent_total, model.flush_total, model.occupancy_peak, QUEUE_DEPTH,
             duties.checked_writebacks, duties.checked_retirements);
    if (mismatches > 0 || failures > 0 || duties.violations > 0) begin
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
