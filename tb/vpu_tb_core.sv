// ============================================================================
// vpu_tb_core.sv
// Core-side stimulus and checks of the core duties
// ============================================================================

package vpu_tb_core;

  import vpu_tb_pkg::*;

  localparam int ROB_SIZE    = 512;
  localparam int PTAG_SIZE   = 256;
  localparam int BLOCKS      = 16;
  localparam int BLOCK_SLOTS = 12;

  // Value classes of the program's instructions
  typedef enum int {
    VALUE_CONSTANT,
    VALUE_STRIDE,
    VALUE_CONTEXT,
    VALUE_RANDOM,
    VALUE_PHASED
  } value_kind_t;

  // ==========================================================================
  // Core: rename, writeback, flush reaction, squash and retirement
  // ==========================================================================

  class core_model;

    // Settings of a run
    int lane_percent;
    int lane_mask_random;
    int writeback_percent;
    int skip_age;
    int max_inflight;
    int squash_delay_min;
    int squash_delay_max;
    int random_squash_permille;
    int random_kind_percent;
    int stride_kind_percent;
    int context_kind_percent;
    int phased_slots;
    bit enabled;
    bit sustain;
    bit replay;
    bit context_by_tag;

    // Instructions whose lookup holds a queue entry, from the reference
    bit queued [ROB_SIZE];

    // Instructions by ROB index
    bit        live [ROB_SIZE];
    bit        got_ew [ROB_SIZE];
    bit        written_back [ROB_SIZE];
    bit        flushed [ROB_SIZE];
    bit        must_squash [ROB_SIZE];
    int        accept_edge [ROB_SIZE];
    int        writeback_edge [ROB_SIZE];
    bit [7:0]  ptag [ROB_SIZE];
    bit [63:0] value [ROB_SIZE];
    int        fetch_block [ROB_SIZE];
    int        fetch_slot [ROB_SIZE];
    bit [15:0] fetch_ghist [ROB_SIZE];
    bit [9:0]  head;
    bit [9:0]  tail;

    // Destination tags
    int ptag_owner [PTAG_SIZE];
    int ptag_free_edge [PTAG_SIZE];
    int ptag_next;

    // Pending flush reaction
    bit       flush_pending;
    bit [8:0] flush_squash_rob;
    int       flush_due;
    bit       reset_squash_pending;

    // Program
    bit [45:0] block_pc [BLOCKS];
    int        block_length [BLOCKS];
    int        kind [BLOCKS][BLOCK_SLOTS];
    bit [63:0] base [BLOCKS][BLOCK_SLOTS];
    bit [63:0] step_size [BLOCKS][BLOCK_SLOTS];
    bit [63:0] instance_count [BLOCKS][BLOCK_SLOTS];
    int        phase_length [BLOCKS][BLOCK_SLOTS];
    int        block;
    int        slot;
    bit [15:0] ghist;

    // Dynamic path: the branch outcome at each block end, kept so that a
    // refetch after a squash follows the path that was squashed
    bit        path_jump [$];
    int        path_target [$];
    int        path_position;
    int        fetch_path [ROB_SIZE];

    // Measurements
    longint lookups;
    longint writebacks;
    longint flushes_seen;
    longint squashes;
    longint retired;
    int     ew_latency_max;
    int     flush_latency_max;
    int     early_writes;

    function new();
      lane_percent = 100;
      lane_mask_random = 0;
      writeback_percent = 100;
      skip_age = 8;
      max_inflight = 120;
      squash_delay_min = 1;
      squash_delay_max = 1;
      random_squash_permille = 0;
      random_kind_percent = 40;
      stride_kind_percent = -1;
      context_kind_percent = -1;
      phased_slots = 0;
      enabled = 0;
      sustain = 0;
      replay = 0;
      context_by_tag = 0;
      ptag_next = 0;
      ghist = 0;
      block = 0;
      slot = 0;
      path_position = 0;
      lookups = 0;
      writebacks = 0;
      flushes_seen = 0;
      squashes = 0;
      retired = 0;
      ew_latency_max = 0;
      flush_latency_max = 0;
      early_writes = 0;
      head = 0;
      tail = 0;
      forget();
    endfunction

    // Core reset: every instruction is gone
    function void forget();
      for (int index = 0; index < ROB_SIZE; index++) begin
        live[index] = 0;
        got_ew[index] = 0;
        written_back[index] = 0;
        flushed[index] = 0;
        must_squash[index] = 0;
        accept_edge[index] = 0;
        writeback_edge[index] = 0;
        queued[index] = 0;
      end
      for (int index = 0; index < PTAG_SIZE; index++) begin
        ptag_owner[index] = -1;
        ptag_free_edge[index] = 0;
      end
      head = tail;
      flush_pending = 0;
      reset_squash_pending = 0;
    endfunction

    // Program of basic blocks with a mix of value classes
    function void build_program();
      for (int index = 0; index < BLOCKS; index++) begin
        block_pc[index] = {$urandom(), $urandom()} & 46'h3FFF_FFFF_FFFC;
        block_pc[index][1:0] = 2'($urandom_range(0, 3));
        block_length[index] = $urandom_range(3, BLOCK_SLOTS);
        for (int position = 0; position < BLOCK_SLOTS; position++) begin
          int draw;
          draw = $urandom_range(0, 99);
          if (draw < random_kind_percent) kind[index][position] = VALUE_RANDOM;
          else if (stride_kind_percent >= 0) begin
            if (draw < random_kind_percent + stride_kind_percent) kind[index][position] = VALUE_STRIDE;
            else if (draw < random_kind_percent + stride_kind_percent + context_kind_percent) kind[index][position] = VALUE_CONTEXT;
            else kind[index][position] = VALUE_CONSTANT;
          end
          else if (draw < random_kind_percent + (100 - random_kind_percent) / 3) kind[index][position] = VALUE_CONSTANT;
          else if (draw < random_kind_percent + 2 * (100 - random_kind_percent) / 3) kind[index][position] = VALUE_STRIDE;
          else kind[index][position] = VALUE_CONTEXT;
          base[index][position] = {$urandom(), $urandom()};
          step_size[index][position] = 64'($signed($urandom_range(0, 64)) - 32);
          instance_count[index][position] = 0;
        end
      end

      // Values constant over runs of instances, so each change of run
      // is a misprediction of a confident entry
      for (int count = 0; count < phased_slots; count++) begin
        int index;
        int position;
        do begin
          index = $urandom_range(0, BLOCKS - 1);
          position = $urandom_range(0, block_length[index] - 1);
        end while (kind[index][position] == VALUE_PHASED);
        kind[index][position] = VALUE_PHASED;
        phase_length[index][position] = $urandom_range(24, 72);
      end
      path_jump.delete();
      path_target.delete();
      path_position = 0;
    endfunction

    // Next instruction of the dynamic stream
    function void next_instruction(output bit [45:0] pc, output bit [15:0] history, output bit [63:0] result);
      pc = block_pc[block] + 46'(slot);
      history = ghist;
      case (kind[block][slot])
        VALUE_CONSTANT: result = base[block][slot];
        VALUE_STRIDE:   result = base[block][slot] + instance_count[block][slot] * step_size[block][slot];
        VALUE_CONTEXT:  result = context_by_tag ? 64'(context_tag_of(pc_tag_of(pc), ghist)) * 64'h9E37_79B9_7F4A_7C15 :
                                                  base[block][slot] ^ {60'd0, ghist[3:0]} * 64'h9E37_79B9_7F4A_7C15;
        VALUE_PHASED:   result = base[block][slot] ^
                                 64'(instance_count[block][slot] / 64'(phase_length[block][slot])) * 64'h9E37_79B9_7F4A_7C15;
        default:        result = {$urandom(), $urandom()};
      endcase
      instance_count[block][slot]++;
      slot++;
      if (slot >= block_length[block]) begin
        bit jump;
        int target;
        if (path_position < path_jump.size()) begin
          jump = path_jump[path_position];
          target = path_target[path_position];
        end else begin
          jump = ($urandom_range(0, 7) == 0);
          target = jump ? $urandom_range(0, BLOCKS - 1) : (block + 1) % BLOCKS;
          path_jump.push_back(jump);
          path_target.push_back(target);
        end
        path_position++;
        ghist = {ghist[14:0], jump ^ ghist[15]};
        block = target;
        slot = 0;
      end
    endfunction

    function int inflight();
      return int'(10'(tail - head));
    endfunction

    function bit [7:0] take_ptag(int edge_number);
      for (int tries = 0; tries < PTAG_SIZE; tries++) begin
        bit [7:0] candidate;
        candidate = 8'(ptag_next);
        ptag_next = (ptag_next + 1) % PTAG_SIZE;
        if (ptag_owner[candidate] < 0 && ptag_free_edge[candidate] <= edge_number) return candidate;
      end
      $fatal(1, "core model: no free destination tag");
      return 0;
    endfunction

    // Squash from index: every younger instruction is gone
    function void squash_from(bit [8:0] index, int capture_edge);
      bit refetch;
      refetch = 0;
      for (bit [9:0] position = head; position != tail; position++) begin
        bit [8:0] rob;
        rob = 9'(position);
        if (live[rob] && at_or_younger(rob, index) && at_or_younger(rob, 9'(head))) begin
          // The correct path is fetched again from the first squashed
          // instruction, and instances that never wrote back give their
          // values back, so strided values stay in program order
          if (replay) begin
            if (!written_back[rob]) instance_count[fetch_block[rob]][fetch_slot[rob]]--;
            if (!refetch) begin
              block = fetch_block[rob];
              slot = fetch_slot[rob];
              ghist = fetch_ghist[rob];
              path_position = fetch_path[rob];
              refetch = 1;
            end
          end
          live[rob] = 0;
          must_squash[rob] = 0;
          ptag_owner[ptag[rob]] = -1;
          ptag_free_edge[ptag[rob]] = capture_edge + 2;
        end
      end
      squashes++;
    endfunction

    function bit due(bit [8:0] rob, int capture);
      return live[rob] && !written_back[rob] && accept_edge[rob] + 5 <= capture;
    endfunction

    function void present(ref port_inputs_t in, input int port, input bit [8:0] rob, input int capture);
      in.vl_valid[port] = 1;
      in.vl_rob[port] = rob;
      in.vl_value[port] = value[rob];
      written_back[rob] = 1;
      writeback_edge[rob] = capture;
    endfunction

    // Directed and random runs: early-written instructions first, oldest
    // first, then the youngest of the rest, each at the run's writeback rate
    function int paced_writebacks(ref port_inputs_t in, input int capture);
      int ports_used;
      ports_used = 0;
      for (bit [9:0] position = head; position != tail && ports_used < PORTS; position++) begin
        bit [8:0] rob;
        rob = 9'(position);
        if (due(rob, capture) && got_ew[rob] && $urandom_range(0, 99) < writeback_percent) begin
          present(in, ports_used, rob, capture);
          ports_used++;
        end
      end
      for (bit [9:0] position = tail - 10'd1; position != head - 10'd1 && ports_used < PORTS; position--) begin
        bit [8:0] rob;
        rob = 9'(position);
        if (due(rob, capture) && !got_ew[rob] && $urandom_range(0, 99) < writeback_percent) begin
          present(in, ports_used, rob, capture);
          ports_used++;
        end
      end
      return ports_used;
    endfunction

    // Workload: every port busy in every cycle. Early-written instructions go
    // first, oldest first, then the youngest instructions that hold a queue
    // entry, which frees entries soon after they are written. The due
    // instructions left over form a reserve older than any later flush, so
    // the ports stay busy for the five cycles after a squash until the new
    // path is due. The reserve is drawn oldest first, and what it does not
    // need retires unvalidated at skip_age.
    function int sustained_writebacks(ref port_inputs_t in, input int capture);
      int ports_used;
      ports_used = 0;
      for (bit [9:0] position = head; position != tail && ports_used < PORTS; position++) begin
        bit [8:0] rob;
        rob = 9'(position);
        if (due(rob, capture) && got_ew[rob]) begin
          present(in, ports_used, rob, capture);
          ports_used++;
        end
      end
      for (bit [9:0] position = tail - 10'd1; position != head - 10'd1 && ports_used < PORTS; position--) begin
        bit [8:0] rob;
        rob = 9'(position);
        if (due(rob, capture) && queued[rob]) begin
          present(in, ports_used, rob, capture);
          ports_used++;
        end
      end
      for (bit [9:0] position = head; position != tail && ports_used < PORTS; position++) begin
        bit [8:0] rob;
        rob = 9'(position);
        if (due(rob, capture)) begin
          present(in, ports_used, rob, capture);
          ports_used++;
        end
      end
      return ports_used;
    endfunction

    // ========================================================================
    // One cycle: outputs of this cycle in, inputs for the next edge out
    // ========================================================================

    function port_inputs_t step(port_outputs_t out, int now, bit in_reset);
      port_inputs_t in;
      int capture;
      bit squash_now;
      bit [8:0] squash_rob;
      int ports_used;

      in = '0;
      capture = now + 1;

      // Early writes of this cycle
      for (int bank = 0; bank < BANKS; bank++) begin
        if (out.ew_valid[bank] === 1'b1) begin
          int owner;
          owner = ptag_owner[out.ew_ptag[bank]];
          if (owner >= 0 && live[owner]) begin
            got_ew[owner] = 1;
            early_writes++;
            if (now - accept_edge[owner] > ew_latency_max) ew_latency_max = now - accept_edge[owner];
          end
        end
      end

      // Flush of this cycle
      if (out.fl_valid === 1'b1) begin
        bit [8:0] rob;
        rob = out.fl_rob;
        if (live[rob] && written_back[rob] && !must_squash[rob]) begin
          flushes_seen++;
          flushed[rob] = 1;
          if (now - writeback_edge[rob] > flush_latency_max) flush_latency_max = now - writeback_edge[rob];
          if (!flush_pending || !at_or_younger(rob + 9'd1, flush_squash_rob)) begin
            flush_squash_rob = rob + 9'd1;
          end
          if (!flush_pending) flush_due = now + $urandom_range(squash_delay_min, squash_delay_max);
          flush_pending = 1;
        end
      end

      // Reset: instructions with an early write must be squashed afterwards
      if (in_reset) begin
        for (bit [9:0] position = head; position != tail; position++) begin
          if (live[9'(position)] && got_ew[9'(position)]) begin
            must_squash[9'(position)] = 1;
            reset_squash_pending = 1;
          end
        end
        return in;
      end
      if (!enabled) return in;

      // Squash
      squash_now = 0;
      squash_rob = 0;
      if (reset_squash_pending) begin
        for (bit [9:0] position = head; position != tail; position++) begin
          if (live[9'(position)] && must_squash[9'(position)] && !squash_now) begin
            squash_now = 1;
            squash_rob = 9'(position);
          end
        end
        reset_squash_pending = 0;
      end
      if (flush_pending && now >= flush_due) begin
        if (!squash_now || !at_or_younger(flush_squash_rob, squash_rob)) squash_rob = flush_squash_rob;
        squash_now = 1;
        flush_pending = 0;
      end
      if (!squash_now && !flush_pending && random_squash_permille > 0 &&
          $urandom_range(0, 999) < random_squash_permille && inflight() > 4) begin
        bit [9:0] position;
        bit allowed;
        position = head + 10'($urandom_range(1, inflight() - 1));
        allowed = 1;
        for (bit [9:0] scan = head; scan != tail; scan++) begin
          if (live[9'(scan)] && flushed[9'(scan)] && at_or_younger(9'(scan), 9'(position))) allowed = 0;
        end
        if (allowed) begin
          squash_now = 1;
          squash_rob = 9'(position);
        end
      end
      if (squash_now) begin
        in.vl_squash_valid = 1;
        in.vl_squash_rob = squash_rob;
        squash_from(squash_rob, capture);
        if (flush_pending && at_or_younger(flush_squash_rob, squash_rob)) flush_pending = 0;
      end

      // Writebacks
      ports_used = 0;
      if (sustain) ports_used = sustained_writebacks(in, capture);
      else ports_used = paced_writebacks(in, capture);
      writebacks += ports_used;

      // Retirement in order
      while (head != tail) begin
        bit [8:0] rob;
        bit ready;
        rob = 9'(head);
        if (live[rob]) begin
          if (must_squash[rob]) break;
          if (flush_pending && at_or_younger(rob, flush_squash_rob)) break;
          if (got_ew[rob]) begin
            ready = written_back[rob] && capture >= writeback_edge[rob] + 4;
          end else begin
            ready = now >= accept_edge[rob] + 3 &&
                    (written_back[rob] ? capture >= writeback_edge[rob] + 1 : now >= accept_edge[rob] + skip_age);
          end
          if (!ready) break;
          live[rob] = 0;
          flushed[rob] = 0;
          ptag_owner[ptag[rob]] = -1;
          retired++;
        end
        head++;
      end
      in.vl_retire_valid = 1;
      in.vl_retire_rob = 9'(head);

      // Rename
      if (out.lk_ready === 1'b1 && $urandom_range(0, 99) < lane_percent) begin
        bit [3:0] lanes;
        lanes = lane_mask_random ? 4'($urandom_range(1, 15)) : 4'hF;
        if (inflight() + count_ones(lanes) <= max_inflight) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (lanes[lane]) begin
              bit [8:0] rob;
              bit [45:0] pc;
              bit [15:0] history;
              bit [63:0] result;
              rob = 9'(tail);
              fetch_block[rob] = block;
              fetch_slot[rob] = slot;
              fetch_ghist[rob] = ghist;
              fetch_path[rob] = path_position;
              next_instruction(pc, history, result);
              in.lk_valid[lane] = 1;
              in.lk_pc[lane] = pc;
              in.lk_ghist[lane] = history;
              in.lk_rob[lane] = rob;
              in.lk_ptag[lane] = take_ptag(capture);
              live[rob] = 1;
              got_ew[rob] = 0;
              written_back[rob] = 0;
              flushed[rob] = 0;
              must_squash[rob] = 0;
              accept_edge[rob] = capture;
              ptag[rob] = in.lk_ptag[lane];
              ptag_owner[in.lk_ptag[lane]] = rob;
              value[rob] = result;
              tail++;
              lookups++;
            end
          end
        end
      end
      return in;
    endfunction

  endclass

  // ==========================================================================
  // Duties of the core, checked on the inputs captured at each edge
  // ==========================================================================

  class duty_checker;

    bit        live [ROB_SIZE];
    bit        got_ew [ROB_SIZE];
    bit        validated [ROB_SIZE];
    bit        flushed [ROB_SIZE];
    bit        flush_squashed [ROB_SIZE];
    bit        must_squash [ROB_SIZE];
    int        accept_edge [ROB_SIZE];
    int        writeback_edge [ROB_SIZE];
    bit [7:0]  ptag [ROB_SIZE];
    int        rob_free_edge [ROB_SIZE];
    int        ptag_free_edge [PTAG_SIZE];
    bit        retire_seen;
    bit [8:0]  retire_reference;
    bit        reference_set;
    bit [8:0]  reference;
    int        low_cycles;
    int        violations;
    bit        core_resets_with_block;
    int        checked_writebacks;
    int        checked_retirements;

    function new();
      violations = 0;
      core_resets_with_block = 0;
      checked_writebacks = 0;
      checked_retirements = 0;
      low_cycles = 0;
      forget();
    endfunction

    function void forget();
      for (int index = 0; index < ROB_SIZE; index++) begin
        live[index] = 0;
        got_ew[index] = 0;
        validated[index] = 0;
        flushed[index] = 0;
        flush_squashed[index] = 0;
        must_squash[index] = 0;
        rob_free_edge[index] = 0;
      end
      for (int index = 0; index < PTAG_SIZE; index++) begin
        ptag_free_edge[index] = 0;
      end
      retire_seen = 0;
      reference_set = 0;
    endfunction

    function void violation(int edge_number, string text);
      violations++;
      if (violations <= 20) $display("DUTY VIOLATION at edge %0d: %s", edge_number, text);
    endfunction

    // rst_n is sampled at every edge and must stay low for 8 cycles
    function void check_reset(bit rst_n, int edge_number);
      if (!rst_n) begin
        low_cycles++;
      end else begin
        if (low_cycles > 0 && low_cycles < 8) violation(edge_number, $sformatf("rst_n low for %0d cycles, less than 8", low_cycles));
        low_cycles = 0;
      end
    endfunction

    // Inputs captured at this edge, before the outputs registered at it
    function void check_inputs(port_inputs_t in, int edge_number, bit captured);
      bit [7:0] seen_ptags [$];
      if (!captured) begin
        if (core_resets_with_block) begin
          forget();
          return;
        end
        for (int index = 0; index < ROB_SIZE; index++) begin
          if (live[index] && got_ew[index]) must_squash[index] = 1;
        end
        return;
      end

      // Squash
      if (in.vl_squash_valid) begin
        for (int index = 0; index < ROB_SIZE; index++) begin
          if (flushed[index] && in.vl_squash_rob == 9'(index + 1)) flush_squashed[index] = 1;
        end
        for (int index = 0; index < ROB_SIZE; index++) begin
          if (live[index] && at_or_younger(9'(index), in.vl_squash_rob)) begin
            bit [8:0] previous;
            previous = 9'(index - 1);
            if (flushed[index] && !must_squash[index] && in.vl_squash_rob == 9'(index) && !flushed[previous]) begin
              violation(edge_number, $sformatf("squash from %0d replays flushed instruction %0d", in.vl_squash_rob, index));
            end
            live[index] = 0;
            must_squash[index] = 0;
            flushed[index] = 0;
            rob_free_edge[index] = edge_number + 2;
            ptag_free_edge[ptag[index]] = edge_number + 2;
          end
        end
      end

      // Writebacks
      for (int port = 0; port < PORTS; port++) begin
        if (in.vl_valid[port]) begin
          bit [8:0] rob;
          rob = in.vl_rob[port];
          checked_writebacks++;
          for (int other = 0; other < port; other++) begin
            if (in.vl_valid[other] && in.vl_rob[other] == rob) violation(edge_number, $sformatf("two writebacks of ROB %0d", rob));
          end
          if (!live[rob]) begin
            violation(edge_number, $sformatf("writeback of ROB %0d, which is not in flight", rob));
          end else begin
            if (edge_number < accept_edge[rob] + 5) begin
              violation(edge_number, $sformatf("writeback of ROB %0d at %0d edges after its lookup, less than 5",
                                               rob, edge_number - accept_edge[rob]));
            end
            if (!validated[rob]) writeback_edge[rob] = edge_number;
            validated[rob] = 1;
          end
        end
      end

      // Lookups
      for (int lane = 0; lane < LANES; lane++) begin
        if (in.lk_valid[lane]) begin
          bit [8:0] rob;
          rob = in.lk_rob[lane];
          foreach (seen_ptags[index]) begin
            if (seen_ptags[index] == in.lk_ptag[lane]) violation(edge_number, $sformatf("two lookups with tag %0d", in.lk_ptag[lane]));
          end
          seen_ptags.push_back(in.lk_ptag[lane]);
          if (live[rob]) violation(edge_number, $sformatf("lookup with ROB %0d, which is in flight", rob));
          if (rob_free_edge[rob] > edge_number) violation(edge_number, $sformatf("ROB %0d reused before 2 edges after its squash", rob));
          if (ptag_free_edge[in.lk_ptag[lane]] > edge_number) begin
            violation(edge_number, $sformatf("tag %0d reused before 2 edges after its squash", in.lk_ptag[lane]));
          end
          if (!reference_set) begin
            reference = rob;
            reference_set = 1;
          end
          if (9'(rob - reference) >= 9'd256) violation(edge_number, $sformatf("ROB %0d spans 256 or more from %0d", rob, reference));
          live[rob] = 1;
          got_ew[rob] = 0;
          validated[rob] = 0;
          flushed[rob] = 0;
          flush_squashed[rob] = 0;
          must_squash[rob] = 0;
          accept_edge[rob] = edge_number;
          ptag[rob] = in.lk_ptag[lane];
        end
      end

      // Retirement
      check_flush_order(in, edge_number);
      if (in.vl_retire_valid) begin
        bit [8:0] limit;
        limit = in.vl_retire_rob;
        if (retire_seen && !at_or_younger(limit, retire_reference)) begin
          violation(edge_number, $sformatf("retirement moved back from %0d to %0d", retire_reference, limit));
        end
        retire_seen = 1;
        retire_reference = limit;
        reference = limit;
        reference_set = 1;
        for (int index = 0; index < ROB_SIZE; index++) begin
          if (live[index] && !at_or_younger(9'(index), limit)) begin
            checked_retirements++;
            if (must_squash[index]) violation(edge_number, $sformatf("ROB %0d retired after a reset without a squash", index));
            if (got_ew[index] && !validated[index]) violation(edge_number, $sformatf("ROB %0d retired with an early write and no validation", index));
            if (got_ew[index] && validated[index] && edge_number < writeback_edge[index] + 4) begin
              violation(edge_number, $sformatf("ROB %0d retired %0d edges after its writeback, before its flush was sampled",
                                               index, edge_number - writeback_edge[index]));
            end
            live[index] = 0;
          end
        end
      end
    endfunction

    // Outputs registered at this edge
    function void observe(bit [3:0] ew_valid, bit [3:0][8:0] ew_rob, bit fl_valid, bit [8:0] fl_rob, int edge_number);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (ew_valid[bank] && live[ew_rob[bank]]) got_ew[ew_rob[bank]] = 1;
      end
      if (fl_valid && live[fl_rob]) begin
        flushed[fl_rob] = 1;
        flush_squashed[fl_rob] = 0;
      end
    endfunction

    // A flushed instruction's successor must be squashed before it retires
    function void check_flush_order(port_inputs_t in, int edge_number);
      if (!in.vl_retire_valid) return;
      for (int index = 0; index < ROB_SIZE; index++) begin
        bit [8:0] next_rob;
        next_rob = 9'(index + 1);
        if (flushed[index] && !flush_squashed[index] && !must_squash[index] && live[next_rob] &&
            !at_or_younger(next_rob, in.vl_retire_rob)) begin
          violation(edge_number, $sformatf("ROB %0d retires after the flush of %0d without the squash from %0d",
                                           next_rob, index, next_rob));
        end
      end
    endfunction

  endclass

endpackage
