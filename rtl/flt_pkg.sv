// ============================================================================
// flt_pkg.sv   Shared parameters, opcodes and pipeline records
// ============================================================================
package flt_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int STASH_DEPTH      = 8;
  localparam int STASH_INDEX_BITS = 5;
  localparam int L                = 12;
  localparam int KEY_BITS         = 112;
  localparam int ACTION_BITS      = 16;
  localparam int FP_BITS          = 12;
  localparam int BUCKET_BITS      = 9;
  localparam int LOC_BITS         = 13;
  localparam int TILES            = 8;
  localparam int RESET_REGIONS    = 5;

  // ==========================================================================
  // Reset regions
  // ==========================================================================
  localparam int REGION_WEST   = 0;
  localparam int REGION_ENGINE = 1;
  localparam int REGION_NORTH  = 2;
  localparam int REGION_SOUTH  = 3;
  localparam int REGION_EAST   = 4;

  // ==========================================================================
  // Hash
  // ==========================================================================
  localparam logic [31:0] SEED0_RESET = 32'h9E3779B9;
  localparam logic [31:0] SEED1_RESET = 32'h85EBCA6B;
  localparam logic [31:0] POLY0       = 32'h04C11DB7;
  localparam logic [31:0] POLY1       = 32'h1EDC6F41;

  // ==========================================================================
  // Configuration opcodes and answers
  // ==========================================================================
  localparam logic [6:0] OP_SET_SEED0         = 7'h01;
  localparam logic [6:0] OP_SET_SEED1         = 7'h02;
  localparam logic [6:0] OP_SET_AGEING        = 7'h03;
  localparam logic [6:0] OP_SET_LEARN         = 7'h04;
  localparam logic [6:0] OP_SET_INSERT_ACTION = 7'h05;
  localparam logic [6:0] OP_INSERT            = 7'h06;
  localparam logic [6:0] OP_DELETE            = 7'h07;
  localparam logic [6:0] OP_READ              = 7'h08;
  localparam logic [6:0] OP_CLEAR             = 7'h09;

  localparam logic [2:0] STATUS_DONE    = 3'd0;
  localparam logic [2:0] STATUS_QUEUED  = 3'd1;
  localparam logic [2:0] STATUS_REFUSED = 3'd2;
  localparam logic [2:0] STATUS_UNKNOWN = 3'd3;

  localparam logic OP_KIND_INSERT = 1'b0;
  localparam logic OP_KIND_DELETE = 1'b1;

  // ==========================================================================
  // Counters and registers
  // ==========================================================================
  localparam int COUNTERS = 12;

  localparam logic [7:0] REG_LOOKUPS         = 8'h00;
  localparam logic [7:0] REG_HITS            = 8'h01;
  localparam logic [7:0] REG_MISSES          = 8'h02;
  localparam logic [7:0] REG_LEARNS          = 8'h03;
  localparam logic [7:0] REG_LEARN_DROPS     = 8'h04;
  localparam logic [7:0] REG_LEARN_FAILURES  = 8'h05;
  localparam logic [7:0] REG_AGE_OUTS        = 8'h06;
  localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h07;
  localparam logic [7:0] REG_OCCUPANCY       = 8'h08;
  localparam logic [7:0] REG_ENGINE_BUSY     = 8'h09;
  localparam logic [7:0] REG_REFRESHES       = 8'h0A;
  localparam logic [7:0] REG_QUEUE_PEAK      = 8'h0B;
  localparam logic [7:0] REG_SEED0           = 8'h10;
  localparam logic [7:0] REG_SEED1           = 8'h11;
  localparam logic [7:0] REG_AGEING          = 8'h12;
  localparam logic [7:0] REG_LEARN           = 8'h13;
  localparam logic [7:0] REG_INSERT_ACTION   = 8'h14;
  localparam logic [7:0] REG_STATUS          = 8'h15;
  localparam logic [7:0] CLEAR_ALL           = 8'hFF;

  // ==========================================================================
  // Packet record from the hash stage on
  // ==========================================================================
  typedef struct packed {
    logic         is_config;
    logic [6:0]   opcode;
    logic         epoch;
    logic [8:0]   b0;
    logic [8:0]   b1;
    logic [11:0]  fp;
    logic [111:0] key;
  } flt_packet_t;

  // ==========================================================================
  // Key bank command word
  // ==========================================================================
  typedef struct packed {
    logic [7:0]   en;
    logic         write;
    logic [7:0]   addr0;
    logic         half0;
    logic [7:0]   addr1;
    logic         half1;
    logic [111:0] key;
    logic [127:0] wdata_high;
    logic [127:0] wdata_low;
    logic [2:0]   rb_tile;
    logic         rb_other;
    logic         rb_valid;
    logic         engine;
  } flt_cmd_t;

  // ==========================================================================
  // update engine types
  // ==========================================================================
  localparam int QUEUE_DEPTH         = 8;
  localparam int REFRESH_DEPTH       = 8;
  localparam int STASH_REFRESH_DEPTH = 4;
  localparam int FINISHED_WINDOW     = 12;

  localparam logic [1:0] KIND_LEARN  = 2'd0;
  localparam logic [1:0] KIND_INSERT = 2'd1;
  localparam logic [1:0] KIND_DELETE = 2'd2;

  localparam logic [2:0] EVENT_LEARN          = 3'd1;
  localparam logic [2:0] EVENT_AGE_OUT        = 3'd2;
  localparam logic [2:0] EVENT_INSERT_DONE    = 3'd3;
  localparam logic [2:0] EVENT_DELETE_DONE    = 3'd4;
  localparam logic [2:0] EVENT_LEARN_FAILED   = 3'd5;
  localparam logic [2:0] EVENT_INSERT_FAILED  = 3'd6;
  localparam logic [2:0] EVENT_DELETE_MISSING = 3'd7;

  // Insertion queue entry
  typedef struct packed {
    logic [1:0]   kind;
    logic         epoch;
    logic [8:0]   b0;
    logic [8:0]   b1;
    logic [11:0]  fp;
    logic [15:0]  action;
    logic [111:0] key;
  } flt_request_t;

endpackage
