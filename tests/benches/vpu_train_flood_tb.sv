// ============================================================================
// vpu_train_flood_tb.sv
// Write-buffer floods, one-edge resets and component enables
// ============================================================================

`timescale 1ns / 1ps

module vpu_train_flood_tb;

  import vpu_tb_pkg::*;
  import vpu_tb_core::*;

  localparam int FLOOD_UPDATES   = QUEUE_DEPTH;
  localparam int FLOOD_CYCLES    = FLOOD_UPDATES / PORTS;
  localparam int WATCHDOG_CYCLES = 20000;

  // ==========================================================================
  // Clock and plusargs
  // ==========================================================================

  real   period_ns;
  int    seed;
  string test_name;
  logic  core_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "flood";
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

  logic         axi_phase;
  logic         lk_ready;
  logic [3:0]   ew_valid;
  logic [31:0]  ew_ptag;
  logic [255:0] ew_value;
  logic         fl_valid;
  logic [8:0]   fl_rob;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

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
    seen.lk_ready  = lk_ready;
    seen.ew_valid  = ew_valid;
    seen.ew_ptag   = ew_ptag;
    seen.ew_value  = ew_value;
    seen.fl_valid  = fl_valid;
    seen.fl_rob    = fl_rob;
    seen.awready   = s_axi_awready;
    seen.wready    = s_axi_wready;
    seen.bvalid    = s_axi_bvalid;
    seen.bresp     = s_axi_bresp;
    seen.arready   = s_axi_arready;
    seen.rvalid    = s_axi_rvalid;
    seen.rdata     = s_axi_rdata;
    seen.rresp     = s_axi_rresp;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  vpu_reference model;
  duty_checker  duties;

  event tick;
  bit   started;
  int   cycle;
  int   mismatches;
  int   failures;

  initial begin
    model = new();
    duties = new();
    duties.core_resets_with_block = 1;
    drive = '0;
    applied = '0;
    started = 0;
    cycle = 0;
    mismatches = 0;
    failures = 0;
  end

  function automatic void mismatch(string port, logic [63:0] expected, logic [63:0] observed);
    mismatches++;
    if (mismatches <= 30) begin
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
      if (seen.rdata !== expected.rdata) mismatch("s_axi_rdata", 64'(expected.rdata), 64'(seen.rdata));
      if (seen.rresp !== expected.rresp) mismatch("s_axi_rresp", 64'(expected.rresp), 64'(seen.rresp));
    end
  endfunction

  // ==========================================================================
  // Early writes against the bench's own expectation
  // ==========================================================================

  // While lookups are observed, each early write must name one of them
  // that is expected to be predicted, on its bank's port, with the
  // expected value
  bit        observing;
  int        observed_writes;
  int        early_writes;
  bit        expect_sent  [int];
  int        expect_port  [int];
  bit [63:0] expect_value [int];

  initial begin
    observing = 0;
    observed_writes = 0;
    early_writes = 0;
  end

  function automatic void expect_lookup(bit [7:0] ptag, int bank, bit sent, bit [63:0] value);
    expect_sent[int'(ptag)] = sent;
    expect_port[int'(ptag)] = bank;
    expect_value[int'(ptag)] = value;
  endfunction

  function automatic void watch_early_writes();
    int ptag;
    if (!observing) return;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (seen.ew_valid[bank] === 1'b1) begin
        ptag = int'(seen.ew_ptag[bank]);
        if (!expect_sent.exists(ptag) || expect_port[ptag] != bank) begin
          fail($sformatf("early write on port %0d with tag %0d, which no observed lookup holds", bank, ptag));
        end else if (!expect_sent[ptag]) begin
          fail($sformatf("early write on port %0d with tag %0d, which must not be predicted", bank, ptag));
        end else begin
          observed_writes++;
          if (seen.ew_value[bank] !== expect_value[ptag]) begin
            fail($sformatf("early write with tag %0d carries %h, expected %h", ptag, seen.ew_value[bank], expect_value[ptag]));
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // AXI master, one transfer at a time, aligned to axi_phase
  // ==========================================================================

  bit        axi_busy;
  bit        axi_start;
  bit        axi_is_write;
  bit [7:0]  axi_addr;
  bit [31:0] axi_data;
  bit [1:0]  axi_resp;
  bit        aw_fire;
  bit        w_fire;
  bit        b_fire;
  bit        ar_fire;
  bit        r_fire;
  bit        last_phase;

  initial begin
    axi_busy = 0;
    axi_start = 0;
    aw_fire = 0;
    w_fire = 0;
    b_fire = 0;
    ar_fire = 0;
    r_fire = 0;
    last_phase = 0;
  end

  // Outputs change only in the cycle after an axi_clk edge, and handshakes
  // are taken at the edges that end a cycle with axi_phase high
  function automatic void axi_master_step();
    if (last_phase) begin
      if (aw_fire) drive.awvalid = 0;
      if (w_fire) drive.wvalid = 0;
      if (ar_fire) drive.arvalid = 0;
      if (b_fire || r_fire) begin
        drive.bready = 0;
        drive.rready = 0;
        axi_busy = 0;
      end
      aw_fire = 0;
      w_fire = 0;
      b_fire = 0;
      ar_fire = 0;
      r_fire = 0;
      if (axi_start) begin
        axi_start = 0;
        if (axi_is_write) begin
          drive.awvalid = 1;
          drive.awaddr = axi_addr;
          drive.wvalid = 1;
          drive.wdata = axi_data;
          drive.wstrb = 4'hF;
          drive.bready = 1;
        end else begin
          drive.arvalid = 1;
          drive.araddr = axi_addr;
          drive.rready = 1;
        end
      end
    end
    if (seen.axi_phase === 1'b1) begin
      aw_fire = drive.awvalid && seen.awready === 1'b1;
      w_fire = drive.wvalid && seen.wready === 1'b1;
      ar_fire = drive.arvalid && seen.arready === 1'b1;
      b_fire = drive.bready && seen.bvalid === 1'b1;
      r_fire = drive.rready && seen.rvalid === 1'b1;
      if (b_fire) axi_resp = seen.bresp;
      if (r_fire) begin
        axi_data = seen.rdata;
        axi_resp = seen.rresp;
      end
    end
    last_phase = seen.axi_phase === 1'b1;
  endfunction

  task automatic axi_write(bit [7:0] addr, bit [31:0] data);
    expect_true(!drive.test_mode, "AXI write requested in test mode");
    axi_is_write = 1;
    axi_addr = addr;
    axi_data = data;
    axi_busy = 1;
    axi_start = 1;
    while (axi_busy) @(tick);
    expect_true(axi_resp == RESP_OKAY, $sformatf("write of %h answered %b", addr, axi_resp));
  endtask

  task automatic axi_read(bit [7:0] addr, output bit [31:0] data);
    expect_true(!drive.test_mode, "AXI read requested in test mode");
    axi_is_write = 0;
    axi_addr = addr;
    axi_busy = 1;
    axi_start = 1;
    while (axi_busy) @(tick);
    expect_true(axi_resp == RESP_OKAY, $sformatf("read of %h answered %b", addr, axi_resp));
    data = axi_data;
  endtask

  // ==========================================================================
  // Cycle loop: reference edge, duties, compare, then the next inputs
  // ==========================================================================

  always @(posedge core_clk) begin
    applied = drive;
    started = 1;
  end

  always @(negedge core_clk) begin
    if (started) begin
      duties.check_reset(applied.rst_n || applied.test_mode, model.edge_number + 1);
      if (model.known) duties.check_inputs(applied, model.edge_number + 1, !model.reset_at(applied));
      model.step(applied);
      if (model.known) begin
        duties.observe(model.outputs().ew_valid, model.ew_rob, model.outputs().fl_valid, model.fl_rob, model.edge_number);
      end
      compare_outputs();
      watch_early_writes();
      if (model.known) early_writes += count_ones(seen.ew_valid);
    end
    cycle++;
    drive.lk_valid = 0;
    drive.vl_valid = 0;
    drive.vl_squash_valid = 0;
    drive.vl_retire_valid = 0;
    axi_master_step();
    -> tick;

    if (cycle > WATCHDOG_CYCLES) begin
      $display("WATCHDOG: run passed %0d cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $error("watchdog expired");
      $finish;
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  bit [8:0] next_rob;
  bit [7:0] next_ptag;
  int       flood_number;
  int       drops_since_reset;
  int       short_resets;

  initial begin
    next_rob = 0;
    next_ptag = 0;
    flood_number = 0;
    drops_since_reset = 0;
    short_resets = 0;
  end

  task automatic next(int count = 1);
    repeat (count) @(tick);
  endtask

  function automatic bit [45:0] make_pc(int bank, int row, int tag);
    return {24'd0, 13'(tag), 7'(row), 2'(bank)};
  endfunction

  function automatic bit [8:0] lookup(bit [45:0] pc, int lane = 0);
    bit [8:0] rob;
    rob = next_rob;
    next_rob++;
    drive.lk_valid[lane] = 1;
    drive.lk_pc[lane] = pc;
    drive.lk_ghist[lane] = 0;
    drive.lk_rob[lane] = rob;
    drive.lk_ptag[lane] = next_ptag;
    next_ptag++;
    return rob;
  endfunction

  task automatic wait_walk();
    while (!model.walk_done) next();
  endtask

  // ==========================================================================
  // Flood of one bank
  // ==========================================================================

  // One lookup a cycle on the bank fills the queue with its entries. Their
  // writebacks then come three a cycle, so the bank's buffer takes three
  // updates a cycle and drains one. Each PC gets a new tag, so no lookup
  // hits and no early write is sent during the flood.
  bit [45:0] flood_pc       [FLOOD_UPDATES];
  bit [63:0] flood_value    [FLOOD_UPDATES];
  bit        flood_accepted [FLOOD_UPDATES];
  int        flood_drops;

  task automatic flood(int bank);
    bit [8:0] robs [FLOOD_UPDATES];
    int first_row;
    int tag;
    int occupancy;
    int drops_before;
    int full_before;
    first_row = $urandom_range(0, ROWS - 1);
    flood_number++;
    tag = 100 * flood_number + $urandom_range(1, 99);
    full_before = model.seen[SEEN_QUEUE_FULL];
    drops_before = model.drop_total;

    // Queue filled with the bank's lookups
    for (int index = 0; index < FLOOD_UPDATES; index++) begin
      flood_pc[index] = make_pc(bank, (first_row + 5 * index) % ROWS, tag);
      flood_value[index] = {$urandom(), $urandom()};
      robs[index] = lookup(flood_pc[index]);
      next();
    end
    next(2);

    // Three writebacks a cycle. The buffer's space is four less its
    // occupancy, plus one when it writes, and lower ports go first.
    occupancy = 0;
    flood_drops = 0;
    for (int step = 0; step < FLOOD_CYCLES; step++) begin
      int space;
      space = 4 - occupancy + ((occupancy > 0) ? 1 : 0);
      occupancy = occupancy - ((occupancy > 0) ? 1 : 0);
      for (int port = 0; port < PORTS; port++) begin
        int index;
        index = PORTS * step + port;
        drive.vl_valid[port] = 1;
        drive.vl_rob[port] = robs[index];
        drive.vl_value[port] = flood_value[index];
        flood_accepted[index] = port < space;
        if (port < space) occupancy++;
        else flood_drops++;
      end
      next();
    end
    drops_since_reset += flood_drops;
    expect_true(model.seen[SEEN_QUEUE_FULL] == full_before, "a flood lookup found the queue full");
    next(3);
    expect_true(model.drop_total - drops_before == flood_drops,
                $sformatf("the reference dropped %0d updates of the flood, the bench expects %0d",
                          model.drop_total - drops_before, flood_drops));
  endtask

  // ==========================================================================
  // Flood with the tables and TRAIN_DROPS read back
  // ==========================================================================

  // The flood's PCs are looked up again with both thresholds at 0, so a PC
  // whose update reached the tables is predicted with its value and a PC
  // whose update was dropped is not. The lookups are then squashed, which
  // frees their entries without training.
  task automatic flood_and_observe(int bank);
    bit [8:0] first_rob;
    bit [31:0] data;
    int accepted;
    flood(bank);
    next(6);
    expect_true(model.buffer_count[bank] == 0, "the flooded buffer did not drain");
    drive.vl_retire_valid = 1;
    drive.vl_retire_rob = next_rob;
    next();

    accepted = 0;
    expect_sent.delete();
    expect_port.delete();
    expect_value.delete();
    observed_writes = 0;
    observing = 1;
    first_rob = next_rob;
    for (int index = 0; index < FLOOD_UPDATES; index++) begin
      expect_lookup(next_ptag, bank, flood_accepted[index], flood_value[index]);
      if (flood_accepted[index]) accepted++;
      void'(lookup(flood_pc[index]));
      next();
    end
    next(4);
    observing = 0;
    expect_true(observed_writes == accepted,
                $sformatf("%0d early writes on port %0d after the flood, %0d updates were accepted",
                          observed_writes, bank, accepted));
    drive.vl_squash_valid = 1;
    drive.vl_squash_rob = first_rob;
    next(3);
    drive.vl_retire_valid = 1;
    drive.vl_retire_rob = next_rob;
    next();

    axi_read(ADDR_TRAIN_DROPS, data);
    expect_true(data == 32'(drops_since_reset),
                $sformatf("TRAIN_DROPS reads %0d after a flood of bank %0d, expected %0d", data, bank, drops_since_reset));
  endtask

  // ==========================================================================
  // Flood ended by a one-edge reset through the test-mode bypass
  // ==========================================================================

  // The reset edge falls while the buffer still holds left + 1 updates and
  // takes no new one. One low edge in test mode is a complete reset, so the
  // buffer must be empty afterwards, and its first updates after the walk
  // must reach the tables in order.
  task automatic flood_with_reset(int bank, int left);
    int waited;
    drive.test_mode = 1;
    next(4);
    flood(bank);
    drive.vl_retire_valid = 1;
    drive.vl_retire_rob = next_rob;

    waited = 0;
    while (model.buffer_count[bank] != left + 1 && waited < 20) begin
      next();
      waited++;
    end
    expect_true(model.buffer_count[bank] == left + 1,
                $sformatf("bank %0d buffer never held %0d updates after the flood", bank, left + 1));
    for (int port = 0; port < PORTS; port++) begin
      expect_true(!model.update_stage[port].valid, "an update enters the buffer at the reset edge");
    end

    drive.rst_n = 0;
    next();
    expect_true(model.in_reset(), "no internal reset at the low edge in test mode");
    drive.rst_n = 1;
    next();
    expect_true(!model.in_reset() && model.buffer_count[bank] == 0, "the reset did not empty the reference's buffer");
    short_resets++;
    drops_since_reset = 0;
    next(4);
    drive.test_mode = 0;
    next(4);
    wait_walk();
    axi_write(ADDR_THRESH, 32'h0000_0000);
  endtask

  // ==========================================================================
  // Component enables
  // ==========================================================================

  // Each bank holds two trained rows. The constant PC has both components
  // confident with the same candidate. The strided PC has a confident stride
  // component, and its context component hits at confidence 0 with the last
  // value, so that the two candidates differ. A confidence rises once a round
  // from the second round on, and the strided PC's stride from the third.
  // Lookups under each setting are squashed, so the tables stay as trained.
  localparam int TRAIN_ROUNDS = 6;

  bit [45:0] constant_pc    [BANKS];
  bit [63:0] constant_value [BANKS];
  bit [45:0] strided_pc     [BANKS];
  bit [63:0] strided_first  [BANKS];
  bit [63:0] strided_step   [BANKS];
  bit [3:0]  ctrl_setting;
  bit [2:0]  stride_threshold;
  bit [2:0]  context_threshold;
  int        settings_checked;

  initial settings_checked = 0;

  function automatic bit [63:0] strided_value(int bank, int round);
    return strided_first[bank] + 64'(round) * strided_step[bank];
  endfunction

  // One instance of every trained PC, written back three a cycle. Each bank
  // takes one update a cycle at most, so none is dropped, and the next
  // round's lookups read the rows as written.
  task automatic train_round(int round);
    bit [8:0]  robs   [2 * BANKS];
    bit [63:0] values [2 * BANKS];
    for (int bank = 0; bank < BANKS; bank++) begin
      robs[bank] = lookup(constant_pc[bank], bank);
      values[bank] = constant_value[bank];
    end
    next();
    for (int bank = 0; bank < BANKS; bank++) begin
      robs[BANKS + bank] = lookup(strided_pc[bank], bank);
      values[BANKS + bank] = strided_value(bank, round);
    end
    next(6);

    for (int first = 0; first < 2 * BANKS; first += PORTS) begin
      for (int port = 0; port < PORTS && first + port < 2 * BANKS; port++) begin
        drive.vl_valid[port] = 1;
        drive.vl_rob[port] = robs[first + port];
        drive.vl_value[port] = values[first + port];
      end
      next();
    end
    next(8);
    drive.vl_retire_valid = 1;
    drive.vl_retire_rob = next_rob;
    next();
  endtask

  // Expected provider under the present setting
  function automatic void expect_provider(bit [7:0] ptag, int bank,
                                          int stride_confidence, bit [63:0] stride_candidate,
                                          int context_confidence, bit [63:0] context_candidate);
    bit context_provides;
    bit stride_provides;
    context_provides = ctrl_setting[3] && context_confidence >= int'(context_threshold);
    stride_provides = ctrl_setting[2] && stride_confidence >= int'(stride_threshold);
    expect_lookup(ptag, bank, ctrl_setting[0] && (context_provides || stride_provides),
                  context_provides ? context_candidate : stride_candidate);
  endfunction

  // CTRL and THRESH written over AXI4-Lite, then every trained PC looked up
  // once and squashed
  task automatic check_setting(bit [3:0] ctrl, bit [2:0] stride_level, bit [2:0] context_level);
    bit [8:0] first_rob;
    int expected_writes;
    ctrl_setting = ctrl;
    stride_threshold = stride_level;
    context_threshold = context_level;
    axi_write(ADDR_CTRL, 32'(ctrl));
    axi_write(ADDR_THRESH, {21'd0, context_level, 5'd0, stride_level});
    next(2);

    expect_sent.delete();
    expect_port.delete();
    expect_value.delete();
    observed_writes = 0;
    observing = 1;
    first_rob = next_rob;
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_provider(next_ptag, bank, TRAIN_ROUNDS - 1, constant_value[bank], TRAIN_ROUNDS - 1, constant_value[bank]);
      void'(lookup(constant_pc[bank], bank));
    end
    next();
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_provider(next_ptag, bank, TRAIN_ROUNDS - 2, strided_value(bank, TRAIN_ROUNDS),
                      0, strided_value(bank, TRAIN_ROUNDS - 1));
      void'(lookup(strided_pc[bank], bank));
    end
    next(5);
    observing = 0;

    expected_writes = 0;
    foreach (expect_sent[ptag]) begin
      if (expect_sent[ptag]) expected_writes++;
    end
    expect_true(observed_writes == expected_writes,
                $sformatf("%0d early writes with CTRL %h and THRESH %0d/%0d, expected %0d",
                          observed_writes, ctrl, context_level, stride_level, expected_writes));
    drive.vl_squash_valid = 1;
    drive.vl_squash_rob = first_rob;
    next(3);
    drive.vl_retire_valid = 1;
    drive.vl_retire_rob = next_rob;
    next();
    settings_checked++;
  endtask

  task automatic run_enables();
    bit [31:0] data;
    for (int bank = 0; bank < BANKS; bank++) begin
      constant_pc[bank] = make_pc(bank, $urandom_range(0, ROWS / 2 - 1), $urandom_range(1, 8191));
      strided_pc[bank] = make_pc(bank, $urandom_range(ROWS / 2, ROWS - 1), $urandom_range(1, 8191));
      constant_value[bank] = {$urandom(), $urandom()};
      strided_first[bank] = {$urandom(), $urandom()};
      strided_step[bank] = 64'($urandom_range(1, 32'h00FF_FFFF));
    end
    for (int round = 0; round < TRAIN_ROUNDS; round++) begin
      train_round(round);
    end

    // Settings in order: both components, the context threshold at 0, each
    // component alone, neither, a component below its threshold with the
    // other off, and predictions off
    check_setting(4'hF, 3'd3, 3'd3);
    check_setting(4'hF, 3'd3, 3'd0);
    check_setting(4'h7, 3'd3, 3'd0);
    check_setting(4'hB, 3'd3, 3'd0);
    check_setting(4'h3, 3'd3, 3'd0);
    check_setting(4'h3, 3'd3, 3'd3);
    check_setting(4'h7, 3'd7, 3'd0);
    check_setting(4'hB, 3'd0, 3'd7);
    check_setting(4'hE, 3'd0, 3'd0);

    axi_read(ADDR_PREDICTIONS, data);
    expect_true(data == 32'(early_writes),
                $sformatf("PREDICTIONS reads %0d, %0d early writes were seen", data, early_writes));
    expect_true(settings_checked == 9, $sformatf("%0d settings checked, expected 9", settings_checked));
    next(4);
    if (!model.known) fail("the reference never left its first reset");
    $display("RUN enables seed %0d: %0d cycles, %0d settings, %0d early writes, %0d mismatches, %0d failed checks, %0d duty violations",
             seed, cycle, settings_checked, early_writes, mismatches, failures, duties.violations);
  endtask

  // ==========================================================================
  // Floods of every bank
  // ==========================================================================

  // Each bank is flooded and read back, then reset with one, two and three
  // updates left in its buffer, and flooded and read back again
  task automatic run_floods();
    bit [31:0] data;
    int drops_seen;
    axi_write(ADDR_THRESH, 32'h0000_0000);
    drops_seen = model.seen[SEEN_TRAIN_DROP];
    for (int bank = 0; bank < BANKS; bank++) begin
      flood_and_observe(bank);
      for (int left = 1; left < 4; left++) begin
        flood_with_reset(bank, left);
        flood_and_observe(bank);
      end
    end
    axi_read(ADDR_STATUS, data);
    expect_true(data == 32'h1, "STATUS does not show the walk done");

    expect_true(model.seen[SEEN_TRAIN_DROP] > drops_seen, "no update was dropped");
    expect_true(short_resets == 3 * BANKS, $sformatf("%0d one-edge resets, expected %0d", short_resets, 3 * BANKS));
    next(4);
    if (!model.known) fail("the reference never left its first reset");
    $display("RUN flood seed %0d: %0d cycles, %0d floods, %0d one-edge resets, %0d mismatches, %0d failed checks, %0d duty violations",
             seed, cycle, flood_number, short_resets, mismatches, failures, duties.violations);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($urandom(seed));
    wait (started);
    next();

    drive.rst_n = 0;
    next(10);
    drive.rst_n = 1;
    while (seen.lk_ready !== 1'b1) next();
    wait_walk();

    if (test_name == "flood") begin
      run_floods();
    end else if (test_name == "enables") begin
      run_enables();
    end else begin
      fail($sformatf("no test named %s", test_name));
    end

    if (mismatches > 0 || failures > 0 || duties.violations > 0) begin
      $display("BENCH FAIL");
      $error("%s run failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
