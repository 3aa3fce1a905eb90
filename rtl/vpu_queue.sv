// ============================================================================
// vpu_queue.sv
// Prediction queue with allocation, CAM read and free
// ============================================================================

module vpu_queue
  import vpu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                               clk,
  input  logic                               reset,

  input  logic         [BANKS-1:0]           alloc_request,
  input  queue_entry_t [BANKS-1:0]           alloc_entry,
  output logic         [BANKS-1:0]           grant,

  input  logic         [PORTS-1:0]           wb_valid,
  input  logic         [PORTS-1:0][ROB_BITS-1:0] wb_rob,
  output logic         [PORTS-1:0]           read_hit,
  output queue_entry_t [PORTS-1:0]           read_entry,

  input  logic                               squash_valid,
  input  logic         [ROB_BITS-1:0]        squash_rob,
  input  logic                               retire_valid,
  input  logic         [ROB_BITS-1:0]        retire_rob,

  output logic         [2:0]                 queue_full_count
);

  // Entry fields below the valid bit and the ROB index
  localparam int PAYLOAD_BITS = $bits(queue_entry_t) - 1 - ROB_BITS;

  // Prefix count tree spans the next power of two
  localparam int LEVELS = $clog2(QUEUE_DEPTH);
  localparam int SPAN   = 1 << LEVELS;

  // Counts are thermometer codes saturating at BANKS: bit k is set when the count is at least k + 1
  typedef logic [BANKS-1:0] count_t;

  function automatic count_t count_sum(input count_t low,
                                       input count_t high);
    count_t sum;
    for (int k = 0; k < BANKS; k++) begin
      sum[k] = low[k] | high[k];
      for (int j = 0; j < k; j++) begin
        sum[k] = sum[k] | (low[j] & high[k-1-j]);
      end
    end
    return sum;
  endfunction

  // Entry storage
  logic [QUEUE_DEPTH-1:0]                   entry_valid;
  logic [QUEUE_DEPTH-1:0][ROB_BITS-1:0]     entry_rob;
  logic [QUEUE_DEPTH-1:0][PAYLOAD_BITS-1:0] entry_payload;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // Request ranks in bank order
  logic [BANKS-1:0][1:0]       request_rank;
  logic [2:0]                  request_total;
  count_t                      requested;

  always_comb begin
    request_total = '0;
    for (int b = 0; b < BANKS; b++) begin
      request_rank[b] = request_total[1:0];
      request_total   = request_total + 3'(alloc_request[b]);
    end
    for (int k = 0; k < BANKS; k++) begin
      requested[k] = request_total > 3'(k);
    end
  end

  // Free entry prefix counts, one sparse tree level per pass
  logic [SPAN-1:0]       free_padded;
  count_t [SPAN-1:0]     prefix_level;
  count_t [SPAN-1:0]     prefix_next;
  count_t [SPAN-1:0]     free_prefix;
  count_t                free_total;

  assign free_padded = SPAN'(~entry_valid);

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      prefix_level[i] = count_t'(free_padded[i]);
    end
    for (int l = 1; l <= LEVELS; l++) begin
      for (int i = 0; i < SPAN; i++) begin
        if (((i >> (l-1)) & 1) == 1) begin
          prefix_next[i] = count_sum(prefix_level[((i >> l) << l) + (1 << (l-1)) - 1], prefix_level[i]);
        end else begin
          prefix_next[i] = prefix_level[i];
        end
      end
      prefix_level = prefix_next;
    end
    free_prefix = prefix_level;
  end

  assign free_total = free_prefix[QUEUE_DEPTH-1];

  // Grant the k-th request when at least k + 1 entries are free
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = alloc_request[b] & free_total[request_rank[b]];
    end
  end

  // Entry rank: entry i takes the k-th request when it is free with k free entries below it
  logic [QUEUE_DEPTH-1:0][BANKS-1:0] entry_rank;
  count_t                            free_below;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i == 0) begin
        free_below = '0;
      end else begin
        free_below = free_prefix[i-1];
      end
      entry_rank[i][0] = ~entry_valid[i] & ~free_below[0];
      for (int k = 1; k < BANKS; k++) begin
        entry_rank[i][k] = ~entry_valid[i] & free_below[k-1] & ~free_below[k];
      end
    end
  end

  // Write data by rank, so that the per-entry select depends on the valid bits alone
  logic [BANKS-1:0][ROB_BITS-1:0]     rank_rob;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0] rank_payload;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      rank_rob[k]     = '0;
      rank_payload[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (alloc_request[b] && request_rank[b] == 2'(k)) begin
          rank_rob[k]     = rank_rob[k] | alloc_entry[b].rob;
          rank_payload[k] = rank_payload[k] | alloc_entry[b][PAYLOAD_BITS-1:0];
        end
      end
    end
  end

  // Per-entry write select
  logic [QUEUE_DEPTH-1:0]                   write_enable;
  logic [QUEUE_DEPTH-1:0][ROB_BITS-1:0]     write_rob;
  logic [QUEUE_DEPTH-1:0][PAYLOAD_BITS-1:0] write_payload;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      write_enable[i]  = |(entry_rank[i] & requested);
      write_rob[i]     = '0;
      write_payload[i] = '0;
      for (int k = 0; k < BANKS; k++) begin
        if (entry_rank[i][k]) begin
          write_rob[i]     = write_rob[i] | rank_rob[k];
          write_payload[i] = write_payload[i] | rank_payload[k];
        end
      end
    end
  end

  // Queue-full drops
  logic [2:0] dropped;

  always_comb begin
    dropped = '0;
    for (int b = 0; b < BANKS; b++) begin
      dropped = dropped + 3'(alloc_request[b] && !grant[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_full_count <= '0;
    end else begin
      queue_full_count <= dropped;
    end
  end

  // ==========================================================================
  // CAM read
  // ==========================================================================

  logic [PORTS-1:0][QUEUE_DEPTH-1:0]  match;
  logic [PORTS-1:0][PAYLOAD_BITS-1:0] read_payload;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        match[p][i] = entry_valid[i] & wb_valid[p] & (entry_rob[i] == wb_rob[p]);
      end
    end
  end

  // One-hot AND-OR read
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      read_payload[p] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        read_payload[p] = read_payload[p] | ({PAYLOAD_BITS{match[p][i]}} & entry_payload[i]);
      end
      read_hit[p]   = |match[p];
      read_entry[p] = {read_hit[p], wb_rob[p], read_payload[p]};
    end
  end

  // ==========================================================================
  // Free
  // ==========================================================================

  // Validation, squash and retirement, all on the entries valid at the start of the cycle
  logic [QUEUE_DEPTH-1:0] release_entry;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      release_entry[i] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        release_entry[i] = release_entry[i] | match[p][i];
      end
      if (squash_valid && younger_or_equal(entry_rob[i], squash_rob)) begin
        release_entry[i] = 1'b1;
      end
      if (retire_valid && !younger_or_equal(entry_rob[i], retire_rob)) begin
        release_entry[i] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  // Allocation only takes free entries and release only valid ones, so they never meet
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end else if (write_enable[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (release_entry[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (write_enable[i]) begin
        entry_rob[i]     <= write_rob[i];
        entry_payload[i] <= write_payload[i];
      end
    end
  end

endmodule
