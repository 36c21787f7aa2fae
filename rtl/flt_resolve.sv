// ============================================================================
// flt_resolve.sv   Spine pipeline, hit resolution and result word
// ============================================================================
module flt_resolve
  import flt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Stage 5 packet
  input  logic                        valid5,
  input  logic                        drop5,
  input  logic                        issued5,
  input  flt_packet_t                 packet5,
  input  logic [7:0][2:0]             age5,

  // Stash lookup
  output logic                        lookup_valid6,
  output logic [111:0]                lookup_key6,
  input  logic                        st_any8,
  input  logic                        st_multiple8,
  input  logic [STASH_INDEX_BITS-1:0] st_index8,
  input  logic [15:0]                 st_action8,
  input  logic [2:0]                  st_age8,

  // Tiles
  input  logic [7:0]                  tile_match,
  input  logic [7:0][15:0]            tile_action,

  // Configuration packet to flt_config
  output logic                        config_valid8,
  output flt_packet_t                 packet8,
  input  logic                        learn_enable,

  // Lookup to the engine
  output logic                        lk_valid,
  output logic                        lk_hit,
  output logic [111:0]                lk_key,
  output logic [8:0]                  lk_b0,
  output logic [8:0]                  lk_b1,
  output logic [11:0]                 lk_fp,
  output logic                        lk_epoch,
  output logic [12:0]                 lk_loc,
  output logic                        lk_refresh,
  output logic                        lk_learn,
  input  logic [1:0]                  lk_learn_status,

  // Counter pulses
  output logic                        count_protocol,
  output logic                        count_learn_drop,

  // Configuration answer
  input  logic                        cfg_valid10,
  input  logic [2:0]                  cfg_status10,
  input  logic [31:0]                 cfg_data10,

  // Result port
  output logic                        res_valid,
  output logic [39:0]                 res_data
);

  // ==========================================================================
  // Edges 6 to 8: packet along the spine
  // ==========================================================================
  logic            valid6;
  logic            drop6;
  logic            issued6;
  flt_packet_t     packet6;
  logic [7:0][2:0] age6;
  logic            valid7;
  logic            drop7;
  logic            issued7;
  flt_packet_t     packet7;
  logic [7:0][2:0] age7;
  logic            valid8;
  logic            drop8;
  logic [7:0][2:0] age8;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid6  <= 1'b0;
      drop6   <= 1'b0;
      issued6 <= 1'b0;
      valid7  <= 1'b0;
      drop7   <= 1'b0;
      issued7 <= 1'b0;
      valid8  <= 1'b0;
      drop8   <= 1'b0;
    end else begin
      valid6  <= valid5;
      drop6   <= drop5;
      issued6 <= issued5;
      valid7  <= valid6;
      drop7   <= drop6;
      issued7 <= issued6;
      valid8  <= valid7;
      drop8   <= drop7;
    end
  end

  logic stage6_clk;
  logic stage7_clk;
  logic stage8_clk;

  flt_clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (valid5),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  flt_clock_gate u_gate_stage7 (
    .clk         (clk),
    .enable      (valid6),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  flt_clock_gate u_gate_stage8 (
    .clk         (clk),
    .enable      (valid7),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage6_clk) begin
    packet6 <= packet5;
    age6    <= age5;
  end

  always_ff @(posedge stage7_clk) begin
    packet7 <= packet6;
    age7    <= age6;
  end

  always_ff @(posedge stage8_clk) begin
    packet8 <= packet7;
    age8    <= age7;
  end

  assign lookup_valid6 = valid6 & ~packet6.is_config;
  assign lookup_key6   = packet6.key;
  assign config_valid8 = valid8 & packet8.is_config;

  // ==========================================================================
  // Edge 8: matches and actions at the east end
  // ==========================================================================
  // The tile registers hold the answer to whichever command was issued two
  // edges before, so they are taken only for a lookup that issued one.
  logic [7:0]       way_match8;
  logic [7:0][15:0] way_action8;

  always_ff @(posedge clk) begin
    if (rst) begin
      way_match8 <= '0;
    end else begin
      way_match8 <= issued7 ? tile_match : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (issued7) begin
      way_action8 <= tile_action;
    end
  end

  // ==========================================================================
  // Edge 9: resolution
  // ==========================================================================
  // Order of precedence: subtable 0 ways 0 to 3, subtable 1 ways 0 to 3,
  // then the stash.
  logic        lookup8;
  logic [8:0]  candidate;
  logic [8:0]  first;
  logic [8:0]  earlier;
  logic        any;
  logic        multiple;
  logic [12:0] location;
  logic [15:0] action;
  logic [2:0]  age;

  assign lookup8   = valid8 & ~packet8.is_config;
  assign candidate = {st_any8, way_match8};
  assign any       = |candidate;

  always_comb begin
    earlier  = '0;
    location = '0;
    action   = '0;
    age      = '0;
    for (int i = 0; i < 9; i++) begin
      first[i]   = candidate[i] & ~(|earlier);
      earlier[i] = candidate[i];
    end
    for (int i = 0; i < 8; i++) begin
      location = location | ({1'b0, i[2], (i < 4) ? packet8.b0 : packet8.b1, i[1:0]} & {13{first[i]}});
      action   = action | (way_action8[i] & {16{first[i]}});
      age      = age | (age8[i] & {3{first[i]}});
    end
    location = location | ({1'b1, 7'b0, st_index8} & {13{first[8]}});
    action   = action | (st_action8 & {16{first[8]}});
    age      = age | (st_age8 & {3{first[8]}});
  end

  assign multiple = st_multiple8 | (|(candidate & ~first));

  logic        drop9;
  logic        multiple9;
  logic [15:0] action9;

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid   <= 1'b0;
      lk_hit     <= 1'b0;
      lk_refresh <= 1'b0;
      lk_learn   <= 1'b0;
      drop9      <= 1'b0;
      multiple9  <= 1'b0;
    end else begin
      lk_valid   <= lookup8;
      lk_hit     <= lookup8 & any;
      lk_refresh <= lookup8 & any & (age != 3'd0);
      lk_learn   <= lookup8 & ~any & learn_enable;
      drop9      <= drop8;
      multiple9  <= lookup8 & multiple;
    end
  end

  logic stage9_clk;

  flt_clock_gate u_gate_stage9 (
    .clk         (clk),
    .enable      (lookup8),
    .test_enable (scan_en),
    .gated_clk   (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    lk_key   <= packet8.key;
    lk_b0    <= packet8.b0;
    lk_b1    <= packet8.b1;
    lk_fp    <= packet8.fp;
    lk_epoch <= packet8.epoch;
    lk_loc   <= location;
    action9  <= action;
  end

  assign count_protocol = drop9 | multiple9;

  // ==========================================================================
  // Edge 10: engine answer
  // ==========================================================================
  logic        valid10;
  logic        hit10;
  logic        learn10;
  logic        multiple10;
  logic [12:0] location10;
  logic [15:0] action10;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid10 <= 1'b0;
      learn10 <= 1'b0;
    end else begin
      valid10 <= lk_valid;
      learn10 <= lk_learn;
    end
  end

  logic stage10_clk;

  flt_clock_gate u_gate_stage10 (
    .clk         (clk),
    .enable      (lk_valid),
    .test_enable (scan_en),
    .gated_clk   (stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    hit10      <= lk_hit;
    multiple10 <= multiple9;
    location10 <= lk_loc;
    action10   <= action9;
  end

  assign count_learn_drop = learn10 & (lk_learn_status == 2'd3);

  // ==========================================================================
  // Edge 11: result word
  // ==========================================================================
  logic        valid11;
  logic [39:0] data11;
  logic [1:0]  learn_field;

  assign learn_field = learn10 ? lk_learn_status : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid11 <= 1'b0;
    end else begin
      valid11 <= valid10 | cfg_valid10;
    end
  end

  logic stage11_clk;

  flt_clock_gate u_gate_stage11 (
    .clk         (clk),
    .enable      (valid10 | cfg_valid10),
    .test_enable (scan_en),
    .gated_clk   (stage11_clk)
  );

  always_ff @(posedge stage11_clk) begin
    if (cfg_valid10) begin
      data11 <= {1'b1, cfg_status10, 4'h0, cfg_data10};
    end else begin
      data11 <= {1'b0, hit10, location10, learn_field, multiple10, 6'h00, action10};
    end
  end

  // ==========================================================================
  // Edge 12: result output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid11;
    end
  end

  logic output_clk;

  flt_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (valid11),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= data11;
  end

endmodule
