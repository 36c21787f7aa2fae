// ============================================================================
// flt_config.sv   Configuration registers, packet decode and answers
// ============================================================================
module flt_config
  import flt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Stage 8 configuration packet
  input  logic                       config_valid8,
  input  flt_packet_t                packet8,

  // Explicit operations to the engine
  output logic                       op_valid,
  output logic                       op_kind,
  output logic [111:0]               op_key,
  output logic [15:0]                op_action,
  output logic                       op_epoch,
  output logic [8:0]                 op_b0,
  output logic [8:0]                 op_b1,
  output logic [11:0]                op_fp,
  input  logic                       op_status,

  // State of the table
  input  logic                       init_done,
  input  logic                       eng_idle,
  input  logic [3:0]                 queue_fill,
  input  logic [4:0]                 stash_used,

  // Counters
  input  logic [COUNTERS-1:0][31:0]  counter_value,
  output logic [COUNTERS-1:0]        counter_clear,
  output logic                       count_unknown,

  // Registers
  output logic [31:0]                seed0,
  output logic [31:0]                seed1,
  output logic                       epoch,
  output logic                       learn_enable,
  output logic [15:0]                learn_action,
  output logic [15:0]                age_step,
  output logic [2:0]                 age_limit,

  // Answer
  output logic                       cfg_valid10,
  output logic [2:0]                 cfg_status10,
  output logic [31:0]                cfg_data10
);

  logic [15:0] insert_action;

  // ==========================================================================
  // Edge 9: decode and operations to the engine
  // ==========================================================================
  logic        valid9;
  logic [6:0]  opcode9;
  logic [31:0] payload9;
  logic        known;
  logic        queue_op;

  assign known    = (packet8.opcode >= OP_SET_SEED0) & (packet8.opcode <= OP_CLEAR);
  assign queue_op = (packet8.opcode == OP_INSERT) | (packet8.opcode == OP_DELETE);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid9        <= 1'b0;
      count_unknown <= 1'b0;
      op_valid      <= 1'b0;
    end else begin
      valid9        <= config_valid8;
      count_unknown <= config_valid8 & ~known;
      op_valid      <= config_valid8 & queue_op;
    end
  end

  // An insert takes the insert action register as it is issued.
  logic packet_clk;

  flt_clock_gate u_gate_packet (
    .clk         (clk),
    .enable      (config_valid8),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    opcode9   <= packet8.opcode;
    payload9  <= packet8.key[31:0];
    op_kind   <= (packet8.opcode == OP_DELETE) ? OP_KIND_DELETE : OP_KIND_INSERT;
    op_key    <= packet8.key;
    op_action <= insert_action;
    op_epoch  <= packet8.epoch;
    op_b0     <= packet8.b0;
    op_b1     <= packet8.b1;
    op_fp     <= packet8.fp;
  end

  // ==========================================================================
  // Seed write guard
  // ==========================================================================
  // An insert sampled up to L cycles before a seed write may not have reached
  // the insertion queue yet, so eng_idle alone does not cover it.
  logic [3:0] insert_quiet;
  logic [3:0] seed_quiet;
  logic       seed_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_quiet <= '0;
    end else if (op_valid && op_kind == OP_KIND_INSERT) begin
      insert_quiet <= 4'd12;
    end else if (insert_quiet != 4'd0) begin
      insert_quiet <= insert_quiet - 4'd1;
    end
  end

  assign seed_allowed = ~learn_enable & eng_idle & (counter_value[int'(REG_OCCUPANCY)] == 32'd0) & (stash_used == 5'd0) & (insert_quiet == 4'd0) & (seed_quiet == 4'd0);

  // ==========================================================================
  // Edge 10: register writes, reads and clears
  // ==========================================================================
  logic        seed0_write;
  logic        seed1_write;
  logic        ageing_valid;
  logic        ageing_write;
  logic        learn_write;
  logic        insert_action_write;
  logic [7:0]  index;
  logic [31:0] read_data;
  logic        read_known;
  logic        clear_known;
  logic [2:0]  status;

  assign index               = payload9[7:0];
  assign seed0_write         = valid9 & (opcode9 == OP_SET_SEED0) & seed_allowed;
  assign seed1_write         = valid9 & (opcode9 == OP_SET_SEED1) & seed_allowed;
  assign ageing_valid        = ((payload9[15:0] == 16'd0) | (payload9[15:0] > 16'd15)) & (payload9[18:16] != 3'd0);
  assign ageing_write        = valid9 & (opcode9 == OP_SET_AGEING) & ageing_valid;
  assign learn_write         = valid9 & (opcode9 == OP_SET_LEARN);
  assign insert_action_write = valid9 & (opcode9 == OP_SET_INSERT_ACTION);

  always_ff @(posedge clk) begin
    if (rst) begin
      seed0         <= SEED0_RESET;
      seed1         <= SEED1_RESET;
      epoch         <= 1'b0;
      seed_quiet    <= '0;
      learn_enable  <= 1'b0;
      learn_action  <= '0;
      insert_action <= '0;
      age_step      <= '0;
      age_limit     <= '0;
    end else begin
      if (seed0_write) begin
        seed0 <= payload9;
      end
      if (seed1_write) begin
        seed1 <= payload9;
      end
      if (seed0_write || seed1_write) begin
        epoch      <= ~epoch;
        seed_quiet <= 4'd12;
      end else if (seed_quiet != 4'd0) begin
        seed_quiet <= seed_quiet - 4'd1;
      end
      if (learn_write) begin
        learn_enable <= payload9[0];
        learn_action <= payload9[31:16];
      end
      if (insert_action_write) begin
        insert_action <= payload9[15:0];
      end
      if (ageing_write) begin
        age_step  <= payload9[15:0];
        age_limit <= payload9[18:16];
      end
    end
  end

  // Register read
  always_comb begin
    read_known = 1'b1;
    read_data  = '0;
    if (index < 8'(COUNTERS)) begin
      read_data = counter_value[index[3:0]];
    end else begin
      case (index)
        REG_SEED0:         read_data = seed0;
        REG_SEED1:         read_data = seed1;
        REG_AGEING:        read_data = {13'h0, age_limit, age_step};
        REG_LEARN:         read_data = {learn_action, 15'h0, learn_enable};
        REG_INSERT_ACTION: read_data = {16'h0, insert_action};
        REG_STATUS:        read_data = {19'h0, stash_used, queue_fill, epoch, eng_idle, learn_enable, init_done};
        default:           read_known = 1'b0;
      endcase
    end
  end

  // Counter clear
  always_comb begin
    counter_clear = '0;
    clear_known   = 1'b0;
    if (valid9 && opcode9 == OP_CLEAR) begin
      if (index == CLEAR_ALL) begin
        counter_clear = '1;
        clear_known   = 1'b1;
      end else if (index < 8'(COUNTERS) && index != REG_OCCUPANCY) begin
        counter_clear[index[3:0]] = 1'b1;
        clear_known               = 1'b1;
      end
    end
    counter_clear[int'(REG_OCCUPANCY)] = 1'b0;
  end

  // Answer status
  always_comb begin
    case (opcode9)
      OP_SET_SEED0:         status = seed_allowed ? STATUS_DONE : STATUS_REFUSED;
      OP_SET_SEED1:         status = seed_allowed ? STATUS_DONE : STATUS_REFUSED;
      OP_SET_AGEING:        status = ageing_valid ? STATUS_DONE : STATUS_REFUSED;
      OP_SET_LEARN:         status = STATUS_DONE;
      OP_SET_INSERT_ACTION: status = STATUS_DONE;
      OP_INSERT:            status = STATUS_QUEUED;
      OP_DELETE:            status = STATUS_QUEUED;
      OP_READ:              status = read_known ? STATUS_DONE : STATUS_UNKNOWN;
      OP_CLEAR:             status = clear_known ? STATUS_DONE : STATUS_UNKNOWN;
      default:              status = STATUS_UNKNOWN;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid10 <= 1'b0;
    end else begin
      cfg_valid10 <= valid9;
    end
  end

  logic       queue_op10;
  logic [2:0] status10;

  always_ff @(posedge clk) begin
    queue_op10 <= (opcode9 == OP_INSERT) | (opcode9 == OP_DELETE);
    status10   <= status;
    cfg_data10 <= (opcode9 == OP_READ && read_known) ? read_data : 32'h0;
  end

  // Inserts and deletes take their status from the engine's answer, which
  // is registered at the same edge as this answer.
  assign cfg_status10 = (queue_op10 && !op_status) ? STATUS_REFUSED : status10;

endmodule
