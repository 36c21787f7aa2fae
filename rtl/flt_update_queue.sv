// ============================================================================
// flt_update_queue.sv   Insertion queue with duplicate learn check
// ============================================================================
module flt_update_queue
  import flt_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Lookup requests, edge 9
  input  logic                lk_valid,
  input  logic                lk_learn,
  input  logic [111:0]        lk_key,
  input  logic [8:0]          lk_b0,
  input  logic [8:0]          lk_b1,
  input  logic [11:0]         lk_fp,
  input  logic                lk_epoch,
  input  logic [15:0]         learn_action,
  output logic [1:0]          lk_learn_status,

  // Explicit operations, edge 9
  input  logic                op_valid,
  input  logic                op_kind,
  input  logic [111:0]        op_key,
  input  logic [15:0]         op_action,
  input  logic                op_epoch,
  input  logic [8:0]          op_b0,
  input  logic [8:0]          op_b1,
  input  logic [11:0]         op_fp,
  output logic                op_status,

  // Operation in the engine
  input  logic                epoch,
  input  logic                engine_valid,
  input  logic [1:0]          engine_kind,
  input  logic                engine_epoch,
  input  logic [111:0]        engine_key,
  input  logic                finish_learn,
  input  logic                removed,
  input  logic [111:0]        removed_key,

  // Head of the queue
  input  logic                pop,
  output logic                head_valid,
  output flt_request_t        head,
  output logic [8:0]          head_b0,
  output logic [8:0]          head_b1,

  // State
  output logic [3:0]          fill,
  output logic                pending
);

  // ==========================================================================
  // Incoming request
  // ==========================================================================
  // Lookups and configuration packets are at least two cycles apart, so at
  // most one of the two requests is valid in a cycle.
  logic         learn_request;
  logic         request;
  logic         full;
  flt_request_t incoming;

  assign learn_request = lk_valid & lk_learn;
  assign request       = learn_request | op_valid;
  assign full          = (fill == 4'(QUEUE_DEPTH));

  always_comb begin
    if (learn_request) begin
      incoming.kind   = KIND_LEARN;
      incoming.epoch  = lk_epoch;
      incoming.b0     = lk_b0;
      incoming.b1     = lk_b1;
      incoming.fp     = lk_fp;
      incoming.action = learn_action;
      incoming.key    = lk_key;
    end else begin
      incoming.kind   = (op_kind == OP_KIND_DELETE) ? KIND_DELETE : KIND_INSERT;
      incoming.epoch  = op_epoch;
      incoming.b0     = op_b0;
      incoming.b1     = op_b1;
      incoming.fp     = op_fp;
      incoming.action = op_action;
      incoming.key    = op_key;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  // An incoming request is written into the tail entry at once and becomes
  // valid one edge later, once the duplicate check has been registered.
  logic [QUEUE_DEPTH-1:0] valid;
  flt_request_t           entry [QUEUE_DEPTH];
  logic [2:0]                           head_index;
  logic [2:0]                           tail_index;
  logic                                 write;

  assign write = request & ~full;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clk;

    flt_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && tail_index == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    flt_request_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[e] = stored;
  end

  // The head's valid bit and buckets are registered for the start checks of
  // the sequencer, the scanner and the refresh unit. A popped head is taken
  // away at once, and the next one shows one edge later.
  assign head = entry[head_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= valid[head_index] & ~pop;
    end
  end

  always_ff @(posedge clk) begin
    head_b0 <= head.b0;
    head_b1 <= head.b1;
  end

  // ==========================================================================
  // Learns finished in the last cycles
  // ==========================================================================
  // Only learns that added their key or found it present are kept, and a
  // delete or age-out of the key ends its stay.
  logic [1:0][111:0] finished_key;
  logic [1:0][3:0]   finished_time;
  logic [1:0]        finished_removed;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      finished_removed[i] = removed & (finished_key[i] == removed_key);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finished_time <= '0;
    end else if (finish_learn) begin
      finished_time[0] <= 4'(FINISHED_WINDOW);
      finished_time[1] <= finished_removed[0] ? 4'd0 : finished_time[0];
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (finished_removed[i]) begin
          finished_time[i] <= 4'd0;
        end else if (finished_time[i] != 4'd0) begin
          finished_time[i] <= finished_time[i] - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_learn) begin
      finished_key[0] <= engine_key;
      finished_key[1] <= finished_key[0];
    end
  end

  // ==========================================================================
  // Duplicate check and answers, edge 10
  // ==========================================================================
  // A learn is already pending when the youngest operation on its key of the
  // current seed epoch, in the queue or the engine, is a learn, or with none
  // there, when a learn of the key has just finished.
  logic [QUEUE_DEPTH-1:0] queue_match;
  logic [QUEUE_DEPTH-1:0] queue_learn;
  logic                   queue_any;
  logic                   queue_youngest_learn;
  logic                   engine_match;
  logic [1:0]             finished_match;
  logic                   duplicate;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_match[e] = valid[e] & (entry[e].epoch == epoch) & (entry[e].key == lk_key);
      queue_learn[e] = (entry[e].kind == KIND_LEARN);
    end
    for (int i = 0; i < 2; i++) begin
      finished_match[i] = (finished_time[i] != 4'd0) & (finished_key[i] == lk_key);
    end
  end

  // Youngest match, from the head towards the tail
  always_comb begin
    queue_any            = 1'b0;
    queue_youngest_learn = 1'b0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (queue_match[3'(head_index + 3'(j))]) begin
        queue_any            = 1'b1;
        queue_youngest_learn = queue_learn[3'(head_index + 3'(j))];
      end
    end
  end

  assign engine_match = engine_valid & (engine_epoch == epoch) & (engine_key == lk_key);

  always_comb begin
    if (queue_any) begin
      duplicate = queue_youngest_learn;
    end else if (engine_match) begin
      duplicate = (engine_kind == KIND_LEARN);
    end else begin
      duplicate = |finished_match;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_learn_status <= 2'd0;
      op_status       <= 1'b0;
      pending         <= 1'b0;
    end else begin
      if (!learn_request) begin
        lk_learn_status <= 2'd0;
      end else if (duplicate) begin
        lk_learn_status <= 2'd2;
      end else if (full) begin
        lk_learn_status <= 2'd3;
      end else begin
        lk_learn_status <= 2'd1;
      end
      op_status <= ~full;
      pending   <= write & ~(learn_request & duplicate);
    end
  end

  // ==========================================================================
  // Pointers and fill
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      valid      <= '0;
      head_index <= '0;
      tail_index <= '0;
      fill       <= '0;
    end else begin
      if (pending) begin
        valid[tail_index] <= 1'b1;
        tail_index        <= tail_index + 3'd1;
      end
      if (pop) begin
        valid[head_index] <= 1'b0;
        head_index        <= head_index + 3'd1;
      end
      fill <= fill + {3'b000, pending} - {3'b000, pop};
    end
  end

  // The engine pops only a valid head.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && !head_valid));
    end
  end

endmodule
