// ============================================================================
// vpu_pkg.sv
// Shared widths, types and age functions
// ============================================================================

package vpu_pkg;

  // Sizes
  localparam int LANES       = 4;
  localparam int BANKS       = 4;
  localparam int PORTS       = 3;
  localparam int ROW_BITS    = 7;
  localparam int ROB_BITS    = 9;
  localparam int PTAG_BITS   = 8;
  localparam int PC_BITS     = 46;
  localparam int GHIST_BITS  = 16;
  localparam int TAG_BITS    = 13;
  localparam int CONF_BITS   = 3;
  localparam int STRIDE_BITS = 32;
  localparam int VALUE_BITS  = 64;

  // Metadata word fields
  localparam int META_STRIDE_LSB      = 0;
  localparam int META_PC_TAG_LSB      = 32;
  localparam int META_STRIDE_CONF_LSB = 45;
  localparam int META_CTX_TAG_LSB     = 48;
  localparam int META_CTX_CONF_LSB    = 61;
  localparam int META_STRIDE_FIELDS   = 48;

  // Provider codes
  localparam logic [1:0] PROVIDER_NONE    = 2'd0;
  localparam logic [1:0] PROVIDER_STRIDE  = 2'd1;
  localparam logic [1:0] PROVIDER_CONTEXT = 2'd2;

  // Lookup request to one bank
  typedef struct packed {
    logic                  valid;
    logic                  eligible;
    logic [1:0]            lane;
    logic [ROW_BITS-1:0]   row;
    logic [TAG_BITS-1:0]   pc_tag;
    logic [TAG_BITS-1:0]   context_tag;
    logic [PTAG_BITS-1:0]  ptag;
    logic [ROB_BITS-1:0]   rob;
  } lookup_request_t;

  // Queue entry, 216 bits
  typedef struct packed {
    logic                   valid;
    logic [ROB_BITS-1:0]    rob;
    logic                   sent;
    logic [1:0]             provider;
    logic                   stride_hit;
    logic                   context_hit;
    logic [VALUE_BITS-1:0]  stride_candidate;
    logic [VALUE_BITS-1:0]  context_candidate;
    logic [STRIDE_BITS-1:0] stride;
    logic [1:0]             bank;
    logic [ROW_BITS-1:0]    row;
    logic [CONF_BITS-1:0]   stride_confidence;
    logic [CONF_BITS-1:0]   context_confidence;
    logic [TAG_BITS-1:0]    pc_tag;
    logic [TAG_BITS-1:0]    context_tag;
  } queue_entry_t;

  // Validated writeback handed to training
  typedef struct packed {
    logic                   valid;
    logic [VALUE_BITS-1:0]  value;
    logic                   stride_match;
    logic                   context_match;
    queue_entry_t           entry;
  } validation_t;

  // Bank write port, one macro write per cycle
  typedef struct packed {
    logic                  valid;
    logic [ROW_BITS-1:0]   row;
    logic [VALUE_BITS-1:0] last_data;
    logic                  last_enable;
    logic [VALUE_BITS-1:0] context_data;
    logic                  context_enable;
    logic [VALUE_BITS-1:0] meta_data;
    logic [VALUE_BITS-1:0] meta_mask;
    logic                  meta_enable;
  } bank_write_t;

  // Age modulo 512: a is at or younger than reference
  function automatic logic younger_or_equal(input logic [ROB_BITS-1:0] a,
                                            input logic [ROB_BITS-1:0] reference);
    logic [ROB_BITS-1:0] distance;
    distance = a - reference;
    return !distance[ROB_BITS-1];
  endfunction

  // PC tag from PC[47:2]
  // PC[10:2] select the bank and row, so the tag folds PC[47:11] only
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [TAG_BITS-1:0] pc_tag_of(input logic [PC_BITS-1:0] pc);
  /* verilator lint_on UNUSEDSIGNAL */
    return pc[21:9] ^ pc[34:22] ^ {2'b00, pc[45:35]};
  endfunction

  // Context tag from PC tag and global history
  function automatic logic [TAG_BITS-1:0] context_tag_of(input logic [TAG_BITS-1:0] pc_tag,
                                                         input logic [GHIST_BITS-1:0] ghist);
    return pc_tag ^ ghist[12:0] ^ {10'd0, ghist[15:13]};
  endfunction

endpackage
