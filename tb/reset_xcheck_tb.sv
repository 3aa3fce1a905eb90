// ============================================================================
// reset_xcheck_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS      = 1.25;
  localparam int  LANES          = 4;
  localparam int  BANKS          = 4;
  localparam int  PORTS          = 3;
  localparam int  PC_BITS        = 46;
  localparam int  GHIST_BITS     = 16;
  localparam int  PTAG_BITS      = 8;
  localparam int  ROB_BITS       = 9;
  localparam int  VALUE_BITS     = 64;
  localparam int  SCAN_CHAINS    = 28;
  localparam int  RESET_CYCLES   = 8;
  localparam int  RUN_CYCLES     = 400;
  localparam int  WRITEBACK_GAP  = 6;
  localparam int  RETIRE_GAP     = 10;
  localparam int  PROGRAM_PCS    = 6;
  localparam int  MAX_EDGES      = 1024;
  localparam int  REPORT_LIMIT   = 20;

  // ==========================================================================
  // Clock and edge count
  // ==========================================================================

  logic core_clk;
  int   edge_count;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial edge_count = 0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                             rst_n;
  logic                             axi_phase;
  logic [LANES-1:0]                 lk_valid;
  logic                             lk_ready;
  logic [LANES*PC_BITS-1:0]         lk_pc;
  logic [LANES*GHIST_BITS-1:0]      lk_ghist;
  logic [LANES*PTAG_BITS-1:0]       lk_ptag;
  logic [LANES*ROB_BITS-1:0]        lk_rob;
  logic [BANKS-1:0]                 ew_valid;
  logic [BANKS*PTAG_BITS-1:0]       ew_ptag;
  logic [BANKS*VALUE_BITS-1:0]      ew_value;
  logic [PORTS-1:0]                 vl_valid;
  logic [PORTS*ROB_BITS-1:0]        vl_rob;
  logic [PORTS*VALUE_BITS-1:0]      vl_value;
  logic                             vl_squash_valid;
  logic [ROB_BITS-1:0]              vl_squash_rob;
  logic                             vl_retire_valid;
  logic [ROB_BITS-1:0]              vl_retire_rob;
  logic                             fl_valid;
  logic [ROB_BITS-1:0]              fl_rob;
  logic                             s_axi_awvalid;
  logic                             s_axi_awready;
  logic [7:0]                       s_axi_awaddr;
  logic                             s_axi_wvalid;
  logic                             s_axi_wready;
  logic [31:0]                      s_axi_wdata;
  logic [3:0]                       s_axi_wstrb;
  logic                             s_axi_bvalid;
  logic                             s_axi_bready;
  logic [1:0]                       s_axi_bresp;
  logic                             s_axi_arvalid;
  logic                             s_axi_arready;
  logic [7:0]                       s_axi_araddr;
  logic                             s_axi_rvalid;
  logic                             s_axi_rready;
  logic [31:0]                      s_axi_rdata;
  logic [1:0]                       s_axi_rresp;
  logic [SCAN_CHAINS-1:0]           scan_out;

  vpu dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .axi_phase       (axi_phase),
    .lk_valid        (lk_valid),
    .lk_ready        (lk_ready),
    .lk_pc           (lk_pc),
    .lk_ghist        (lk_ghist),
    .lk_ptag         (lk_ptag),
    .lk_rob          (lk_rob),
    .ew_valid        (ew_valid),
    .ew_ptag         (ew_ptag),
    .ew_value        (ew_value),
    .vl_valid        (vl_valid),
    .vl_rob          (vl_rob),
    .vl_value        (vl_value),
    .vl_squash_valid (vl_squash_valid),
    .vl_squash_rob   (vl_squash_rob),
    .vl_retire_valid (vl_retire_valid),
    .vl_retire_rob   (vl_retire_rob),
    .fl_valid        (fl_valid),
    .fl_rob          (fl_rob),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({SCAN_CHAINS{1'bx}}),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  // Every output is sampled at the falling edge, half a cycle after the
  // registers and the reset gates have settled.
  bit check_enable;
  int unknown_count;
  int checked_cycles;
  int early_writes;
  int flushes;

  task automatic report_unknown(input string name, input string value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("XCHECK: %s is %s after edge %0d", name, value, edge_count);
    end
  endtask

  always @(negedge core_clk) begin
    if (check_enable) begin
      checked_cycles++;
      for (int port = 0; port < BANKS; port++) begin
        early_writes += (ew_valid[port] === 1'b1);
      end
      flushes += (fl_valid === 1'b1);
      if ($isunknown(lk_ready))      report_unknown("lk_ready", $sformatf("%b", lk_ready));
      if ($isunknown(axi_phase))     report_unknown("axi_phase", $sformatf("%b", axi_phase));
      if ($isunknown(ew_valid))      report_unknown("ew_valid", $sformatf("%b", ew_valid));
      if ($isunknown(fl_valid))      report_unknown("fl_valid", $sformatf("%b", fl_valid));
      if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
      if ($isunknown(s_axi_wready))  report_unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
      if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
      if ($isunknown(s_axi_bvalid))  report_unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if ($isunknown(s_axi_rvalid))  report_unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));

      // Payload under a valid
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        report_unknown("s_axi_bresp", $sformatf("%b", s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) begin
        report_unknown("s_axi_rresp", $sformatf("%b", s_axi_rresp));
      end
      if (fl_valid === 1'b1 && $isunknown(fl_rob)) begin
        report_unknown("fl_rob", $sformatf("%b", fl_rob));
      end
      for (int port = 0; port < BANKS; port++) begin
        if (ew_valid[port] === 1'b1 && $isunknown(ew_ptag[port*PTAG_BITS +: PTAG_BITS])) begin
          report_unknown($sformatf("ew_ptag[%0d]", port), $sformatf("%b", ew_ptag[port*PTAG_BITS +: PTAG_BITS]));
        end
        if (ew_valid[port] === 1'b1 && $isunknown(ew_value[port*VALUE_BITS +: VALUE_BITS])) begin
          report_unknown($sformatf("ew_value[%0d]", port), $sformatf("%b", ew_value[port*VALUE_BITS +: VALUE_BITS]));
        end
      end
    end
  end

  // ==========================================================================
  // Program of lookups and writebacks
  // ==========================================================================

  // A few instructions are looked up in random lanes. Half of them always
  // return one value, so that they are predicted soon after the walk, and the
  // others have a constant stride. Each lookup is written back WRITEBACK_GAP
  // edges after its accept edge on the port of its lane, and retired
  // RETIRE_GAP edges after that.
  logic [PC_BITS-1:0]    program_pc     [PROGRAM_PCS];
  logic [VALUE_BITS-1:0] program_value  [PROGRAM_PCS];
  logic [VALUE_BITS-1:0] program_stride [PROGRAM_PCS];

  logic [PORTS-1:0]      issued_valid [MAX_EDGES];
  logic [ROB_BITS-1:0]   issued_rob   [MAX_EDGES][PORTS];
  logic [VALUE_BITS-1:0] issued_value [MAX_EDGES][PORTS];
  logic [ROB_BITS-1:0]   rob_before   [MAX_EDGES];
  logic [ROB_BITS-1:0]   next_rob;
  bit                    traffic_enable;
  int                    first_traffic_edge;

  // Inputs for the edge that follows this falling edge
  always @(negedge core_clk) begin
    int accept_edge;
    int lanes;
    int pick;
    int writeback_edge;
    int retire_edge;

    accept_edge = edge_count + 1;
    if (traffic_enable && accept_edge < MAX_EDGES) begin

      // Lookups, at most one per writeback port
      lk_valid = '0;
      lk_pc    = 'x;
      lk_ghist = 'x;
      lk_ptag  = 'x;
      lk_rob   = 'x;
      rob_before[accept_edge] = next_rob;
      issued_valid[accept_edge] = '0;
      lanes = $urandom_range(0, PORTS);
      for (int lane = 0; lane < lanes; lane++) begin
        pick = $urandom_range(0, PROGRAM_PCS - 1);
        program_value[pick] = program_value[pick] + program_stride[pick];
        lk_valid[lane] = 1'b1;
        lk_pc[lane*PC_BITS +: PC_BITS] = program_pc[pick];
        lk_ghist[lane*GHIST_BITS +: GHIST_BITS] = GHIST_BITS'($urandom_range(0, 3));
        lk_ptag[lane*PTAG_BITS +: PTAG_BITS] = PTAG_BITS'($urandom);
        lk_rob[lane*ROB_BITS +: ROB_BITS] = next_rob;
        issued_valid[accept_edge][lane] = 1'b1;
        issued_rob[accept_edge][lane] = next_rob;
        issued_value[accept_edge][lane] = program_value[pick];
        next_rob = next_rob + 1'b1;
      end

      // Writebacks of the lookups accepted WRITEBACK_GAP edges earlier
      vl_valid = '0;
      vl_rob   = 'x;
      vl_value = 'x;
      writeback_edge = accept_edge - WRITEBACK_GAP;
      if (writeback_edge >= first_traffic_edge) begin
        for (int port = 0; port < PORTS; port++) begin
          if (issued_valid[writeback_edge][port]) begin
            vl_valid[port] = 1'b1;
            vl_rob[port*ROB_BITS +: ROB_BITS] = issued_rob[writeback_edge][port];
            vl_value[port*VALUE_BITS +: VALUE_BITS] = issued_value[writeback_edge][port];
          end
        end
      end

      // Retirement: the oldest instruction whose flush has been sampled is
      // the first one issued RETIRE_GAP edges ago
      retire_edge = accept_edge - RETIRE_GAP;
      if (retire_edge >= first_traffic_edge) begin
        vl_retire_valid = 1'b1;
        vl_retire_rob   = rob_before[retire_edge];
      end else begin
        vl_retire_valid = 1'b0;
        vl_retire_rob   = 'x;
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master on axi_phase
  // ==========================================================================

  // The master samples the slave in a cycle that ends with an axi_clk edge
  // and changes its own outputs in the cycle after that edge.
  logic [1:0]  bresp_seen;
  logic [1:0]  rresp_seen;
  logic [31:0] rdata_seen;

  task automatic axi_edge(output bit awready_seen, output bit wready_seen, output bit arready_seen,
                          output bit bvalid_seen, output bit rvalid_seen);
    do begin
      @(negedge core_clk);
    end while (axi_phase !== 1'b1);
    awready_seen = s_axi_awready === 1'b1;
    wready_seen  = s_axi_wready === 1'b1;
    arready_seen = s_axi_arready === 1'b1;
    bvalid_seen  = s_axi_bvalid === 1'b1;
    rvalid_seen  = s_axi_rvalid === 1'b1;
    bresp_seen   = s_axi_bresp;
    rresp_seen   = s_axi_rresp;
    rdata_seen   = s_axi_rdata;
    @(negedge core_clk);
  endtask

  // Start of a transfer: the cycle just after an axi_clk edge
  task automatic axi_align();
    do begin
      @(negedge core_clk);
    end while (axi_phase !== 1'b1);
    @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    bit awready_seen;
    bit wready_seen;
    bit arready_seen;
    bit bvalid_seen;
    bit rvalid_seen;

    axi_align();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    address_done  = 1'b0;
    data_done     = 1'b0;
    while (!(address_done && data_done)) begin
      axi_edge(awready_seen, wready_seen, arready_seen, bvalid_seen, rvalid_seen);
      if (s_axi_awvalid && awready_seen) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 'x;
      end
      if (s_axi_wvalid && wready_seen) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = 'x;
        s_axi_wstrb  = 'x;
      end
    end

    s_axi_bready  = 1'b1;
    response_done = 1'b0;
    while (!response_done) begin
      axi_edge(awready_seen, wready_seen, arready_seen, bvalid_seen, rvalid_seen);
      response_done = bvalid_seen;
    end
    $display("XCHECK: write 0x%h to 0x%h, response %b at edge %0d", data, address, bresp_seen, edge_count);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address);
    bit address_done;
    bit response_done;
    bit awready_seen;
    bit wready_seen;
    bit arready_seen;
    bit bvalid_seen;
    bit rvalid_seen;

    axi_align();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    address_done  = 1'b0;
    while (!address_done) begin
      axi_edge(awready_seen, wready_seen, arready_seen, bvalid_seen, rvalid_seen);
      address_done = arready_seen;
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;

    s_axi_rready  = 1'b1;
    response_done = 1'b0;
    while (!response_done) begin
      axi_edge(awready_seen, wready_seen, arready_seen, bvalid_seen, rvalid_seen);
      response_done = rvalid_seen;
    end
    $display("XCHECK: read 0x%h from 0x%h, response %b at edge %0d", rdata_seen, address, rresp_seen, edge_count);
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Reset and run
  // ==========================================================================

  int reset_edge;
  int release_edge;
  int reset_end_edge;
  bit axi_done;

  initial begin
    // Power-up: data inputs and the core's valids unknown. The AXI master is
    // reset with the block, so its valids are low.
    rst_n           = 1'bx;
    lk_valid        = 'x;
    lk_pc           = 'x;
    lk_ghist        = 'x;
    lk_ptag         = 'x;
    lk_rob          = 'x;
    vl_valid        = 'x;
    vl_rob          = 'x;
    vl_value        = 'x;
    vl_squash_valid = 1'bx;
    vl_squash_rob   = 'x;
    vl_retire_valid = 1'bx;
    vl_retire_rob   = 'x;
    s_axi_awvalid   = 1'b0;
    s_axi_awaddr    = 'x;
    s_axi_wvalid    = 1'b0;
    s_axi_wdata     = 'x;
    s_axi_wstrb     = 'x;
    s_axi_bready    = 1'bx;
    s_axi_arvalid   = 1'b0;
    s_axi_araddr    = 'x;
    s_axi_rready    = 1'bx;
    check_enable    = 1'b0;
    traffic_enable  = 1'b0;
    axi_done        = 1'b0;
    unknown_count   = 0;
    early_writes    = 0;
    flushes         = 0;
    checked_cycles  = 0;
    next_rob        = ROB_BITS'($urandom);
    for (int pick = 0; pick < PROGRAM_PCS; pick++) begin
      program_pc[pick]     = PC_BITS'({$urandom, $urandom});
      program_value[pick]  = {$urandom, $urandom};
      program_stride[pick] = (pick % 2 == 0) ? '0 : VALUE_BITS'($urandom_range(0, 64)) - 64'd16;
    end

    // Reset of the minimum length, from an unknown rst_n
    repeat (3) @(negedge core_clk);
    rst_n = 1'b0;
    reset_edge = edge_count;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    release_edge = edge_count;

    // The inputs of the core are defined from the release of rst_n on
    lk_valid        = '0;
    vl_valid        = '0;
    vl_squash_valid = 1'b0;
    vl_retire_valid = 1'b0;
    s_axi_bready    = 1'b0;
    s_axi_rready    = 1'b0;

    // The internal reset falls at R, the third edge that samples rst_n high.
    // Checks start two edges later.
    reset_end_edge = release_edge + 3;
    wait (edge_count == reset_end_edge + 2);
    @(negedge core_clk);
    check_enable = 1'b1;
    $display("XCHECK: rst_n low after edge %0d, high after edge %0d, R = %0d, checks from edge %0d",
             reset_edge, release_edge, reset_end_edge, edge_count);

    // Lookups and writebacks through the table walk and beyond
    first_traffic_edge = edge_count + 1;
    traffic_enable = 1'b1;

    fork
      begin
        axi_read(8'h08);
        axi_write(8'h00, 32'h0000_000F);
        axi_read(8'h00);
        axi_write(8'h0C, 32'h0000_0000);
        axi_read(8'h0C);
        wait (edge_count >= release_edge + RUN_CYCLES - 60);
        axi_read(8'h08);
        axi_read(8'h10);
        axi_read(8'h14);
        axi_done = 1'b1;
      end
    join_none
    wait (edge_count >= release_edge + RUN_CYCLES);

    traffic_enable = 1'b0;
    @(negedge core_clk);
    check_enable = 1'b0;

    if (!axi_done) begin
      $error("XCHECK FAIL: the AXI transfers did not complete");
    end
    if (unknown_count > 0) begin
      $error("XCHECK FAIL: %0d unknown control values in %0d cycles", unknown_count, checked_cycles);
    end
    if (axi_done && unknown_count == 0) begin
      $display("XCHECK PASS: no unknown control output in %0d cycles after reset (%0d early writes, %0d flushes)",
               checked_cycles, early_writes, flushes);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((RUN_CYCLES + 200) * PERIOD_NS);
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
