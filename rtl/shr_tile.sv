module shr_tile #(
  parameter int FOOTPRINT = shr_pkg::FOOTPRINT
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  stall,

  input  logic                                  bc_valid,
  input  logic                                  bc_last,
  input  logic [shr_pkg::WINDOW_W-1:0]          bc_window,
  input  logic [15:0]                           bc_bias,
  input  logic [11:0]                           bc_lit_threshold,
  input  logic [11:0]                           bc_shadow_threshold,
  input  logic [15:0]                           bc_ambiguous_threshold,
  input  logic                                  smp_take,
  input  logic [shr_pkg::SAMPLE_W-1:0]          smp_data,

  output logic                                  res_valid,
  output logic                                  res_last,
  output logic                                  res_take,
  output logic [11:0]                           res_visibility,
  output logic [1:0]                            res_class,
  output logic [15:0]                           res_blocker,
  output logic [11:0]                           res_tag,
  output logic [23:0]                           res_depth,
  output logic [1:0]                            res_cascade,

  input  logic                                  scan_en,
  input  logic [shr_pkg::TILE_SCAN_CHAINS-1:0]  scan_in,
  output logic [shr_pkg::TILE_SCAN_CHAINS-1:0]  scan_out
);

  import shr_pkg::*;

  localparam int TAPS = FOOTPRINT * FOOTPRINT;
  localparam int ROW_W = $clog2(256 * (FOOTPRINT - 1) + 1);
  localparam int LEADING_W = $clog2(256 * (FOOTPRINT - 1) * (FOOTPRINT - 1) + 1);
  localparam int BLOCKER_ROW_W = 16 + $clog2(FOOTPRINT);
  localparam int VISIBLE_W = $clog2(65536 * (FOOTPRINT - 1) * (FOOTPRINT - 1) + 1);
  localparam int BLOCKER_SUM_W = $clog2(65535 * TAPS + 1);
  localparam int PRODUCT_W = BLOCKER_SUM_W + 21;

  if (FOOTPRINT < 3 || FOOTPRINT > 5) begin : footprint_check
    $error("shr_tile: FOOTPRINT must be 3, 4 or 5");
  end

  // clock gates
  logic       control_enable;
  logic       stage_enable;
  logic       control_clock;
  logic [6:0] stage_clock;

  // rst must reach the valid bits through a stall
  assign control_enable = !stall || rst;
  assign stage_enable = !stall;

  shr_clock_gate control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  for (genvar k = 0; k <= 6; k++) begin : stage_gates
    shr_clock_gate gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[k])
    );
  end

  // chains are stitched in layout
  assign scan_out = '0;

  // beat control, input register to result register
  logic [6:0] valid_q;
  logic [6:0] last_q;
  logic [6:0] take_q;

  always_ff @(posedge control_clock) begin
    if (rst) begin
      valid_q <= '0;
      last_q <= '0;
      take_q <= '0;
    end else begin
      valid_q <= {valid_q[5:0], bc_valid};
      last_q <= {last_q[5:0], bc_last};
      take_q <= {take_q[5:0], smp_take};
    end
  end

  // input register
  logic [WINDOW_W-1:0]  window_q;
  logic [15:0]          bias_q;
  logic [11:0]          lit_threshold_q;
  logic [11:0]          shadow_threshold_q;
  logic [15:0]          ambiguous_threshold_q;
  logic [SAMPLE_W-1:0]  sample_q;

  always_ff @(posedge stage_clock[0]) begin
    window_q <= bc_window;
    bias_q <= bc_bias;
    lit_threshold_q <= bc_lit_threshold;
    shadow_threshold_q <= bc_shadow_threshold;
    ambiguous_threshold_q <= bc_ambiguous_threshold;
    sample_q <= smp_data;
  end

  // sample fields
  logic [12:0] u;
  logic [12:0] v;
  logic [7:0]  fraction_u;
  logic [7:0]  fraction_v;

  assign u = sample_q[SMP_U_LSB +: 13];
  assign v = sample_q[SMP_V_LSB +: 13];
  assign fraction_u = {!u[7], u[6:0]};
  assign fraction_v = {!v[7], v[6:0]};

  // stage 1, taps and plane base
  logic [TAPS*16-1:0]         taps_1;
  logic [15:0]                offset_u_1;
  logic [15:0]                offset_v_1;
  logic [FOOTPRINT-1:0][25:0] row_depth_1;
  logic [8:0]                 first_weight_u_1;
  logic [15:0]                gradient_u_1;
  logic [7:0]                 fraction_u_1;
  logic [7:0]                 fraction_v_1;

  shr_tile_taps #(
    .FOOTPRINT (FOOTPRINT)
  ) taps_stage (
    .clk    (stage_clock[1]),
    .window (window_q),
    .u      (u[12:7]),
    .v      (v[12:7]),
    .taps   (taps_1)
  );

  shr_tile_base #(
    .FOOTPRINT (FOOTPRINT)
  ) base_stage (
    .clk            (stage_clock[1]),
    .depth          (sample_q[SMP_DEPTH_LSB +: 24]),
    .bias           (bias_q),
    .gradient_u     (sample_q[SMP_GX_LSB +: 16]),
    .gradient_v     (sample_q[SMP_GY_LSB +: 16]),
    .fraction_u     (fraction_u),
    .fraction_v     (fraction_v),
    .offset_u       (offset_u_1),
    .offset_v       (offset_v_1),
    .row_depth      (row_depth_1),
    .first_weight_u (first_weight_u_1)
  );

  always_ff @(posedge stage_clock[1]) begin
    gradient_u_1 <= sample_q[SMP_GX_LSB +: 16];
    fraction_u_1 <= fraction_u;
    fraction_v_1 <= fraction_v;
  end

  // stage 2, per-tap compare
  logic [TAPS-1:0]    lit_2;
  logic [TAPS*16-1:0] taps_2;
  logic [7:0]         fraction_u_2;
  logic [8:0]         first_weight_u_2;
  logic [7:0]         fraction_v_2;

  shr_tile_compare #(
    .FOOTPRINT (FOOTPRINT)
  ) compare_stage (
    .clk        (stage_clock[2]),
    .taps       (taps_1),
    .row_depth  (row_depth_1),
    .offset_u   (offset_u_1),
    .offset_v   (offset_v_1),
    .gradient_u (gradient_u_1),
    .lit        (lit_2)
  );

  always_ff @(posedge stage_clock[2]) begin
    taps_2 <= taps_1;
    fraction_u_2 <= fraction_u_1;
    first_weight_u_2 <= first_weight_u_1;
    fraction_v_2 <= fraction_v_1;
  end

  // stage 3, tent weights and row sums
  logic [LEADING_W-1:0]                    leading_rows_3;
  logic [ROW_W:0]                          edge_difference_3;
  logic [FOOTPRINT-1:0][BLOCKER_ROW_W-1:0] blocker_rows_3;
  logic [20:0]                             reciprocal_3;
  logic [2:0]                              reciprocal_shift_3;
  logic                                    blocked_3;
  logic [7:0]                              fraction_v_3;

  shr_tile_weights #(
    .FOOTPRINT (FOOTPRINT)
  ) weights_stage (
    .clk              (stage_clock[3]),
    .taps             (taps_2),
    .lit              (lit_2),
    .fraction_u       (fraction_u_2),
    .first_weight_u   (first_weight_u_2),
    .leading_rows     (leading_rows_3),
    .edge_difference  (edge_difference_3),
    .blocker_rows     (blocker_rows_3),
    .reciprocal       (reciprocal_3),
    .reciprocal_shift (reciprocal_shift_3),
    .blocked          (blocked_3)
  );

  always_ff @(posedge stage_clock[3]) begin
    fraction_v_3 <= fraction_v_2;
  end

  // stage 4, adder trees
  logic [VISIBLE_W-1:0]     visible_4;
  logic [BLOCKER_SUM_W-1:0] blocker_sum_4;
  logic [20:0]              reciprocal_4;
  logic [2:0]               reciprocal_shift_4;
  logic                     blocked_4;

  shr_tile_sums #(
    .FOOTPRINT (FOOTPRINT)
  ) sums_stage (
    .clk             (stage_clock[4]),
    .leading_rows    (leading_rows_3),
    .edge_difference (edge_difference_3),
    .fraction_v      (fraction_v_3),
    .blocker_rows    (blocker_rows_3),
    .visible         (visible_4),
    .blocker_sum     (blocker_sum_4)
  );

  always_ff @(posedge stage_clock[4]) begin
    reciprocal_4 <= reciprocal_3;
    reciprocal_shift_4 <= reciprocal_shift_3;
    blocked_4 <= blocked_3;
  end

  // stage 5, rounding and blocker product
  logic [11:0]          visibility_5;
  logic [PRODUCT_W-1:0] product_sum_5;
  logic [PRODUCT_W-1:0] product_carry_5;
  logic [2:0]           reciprocal_shift_5;
  logic                 blocked_5;

  shr_tile_round #(
    .FOOTPRINT (FOOTPRINT)
  ) round_stage (
    .clk        (stage_clock[5]),
    .visible    (visible_4),
    .visibility (visibility_5)
  );

  shr_tile_divide #(
    .FOOTPRINT (FOOTPRINT)
  ) divide_stage (
    .clk           (stage_clock[5]),
    .blocker_sum   (blocker_sum_4),
    .reciprocal    (reciprocal_4),
    .product_sum   (product_sum_5),
    .product_carry (product_carry_5)
  );

  always_ff @(posedge stage_clock[5]) begin
    reciprocal_shift_5 <= reciprocal_shift_4;
    blocked_5 <= blocked_4;
  end

  // fields carried to the result register
  typedef struct packed {
    logic [11:0] tag;
    logic [23:0] depth;
    logic [1:0]  cascade;
    logic [11:0] lit_threshold;
    logic [11:0] shadow_threshold;
    logic [17:0] ambiguous_margin;
  } carried_t;

  for (genvar k = 1; k <= 5; k++) begin : carry
    carried_t fields;

    if (k == 1) begin : first
      // d16 - A + 1, the least blocker average that makes the lane ambiguous
      always_ff @(posedge stage_clock[1]) begin
        fields.tag <= sample_q[SMP_TAG_LSB +: 12];
        fields.depth <= sample_q[SMP_DEPTH_LSB +: 24];
        fields.cascade <= sample_q[SMP_CASCADE_LSB +: 2];
        fields.lit_threshold <= lit_threshold_q;
        fields.shadow_threshold <= shadow_threshold_q;
        fields.ambiguous_margin <= 18'(sample_q[SMP_DEPTH_LSB+8 +: 16]) - 18'(ambiguous_threshold_q) + 18'd1;
      end
    end else begin : next
      always_ff @(posedge stage_clock[k]) begin
        fields <= carry[k-1].fields;
      end
    end
  end

  // stage 6, classification and result register
  shr_tile_classify #(
    .FOOTPRINT (FOOTPRINT)
  ) classify_stage (
    .clk               (stage_clock[6]),
    .visibility        (visibility_5),
    .product_sum       (product_sum_5),
    .product_carry     (product_carry_5),
    .reciprocal_shift  (reciprocal_shift_5),
    .blocked           (blocked_5),
    .ambiguous_margin  (carry[5].fields.ambiguous_margin),
    .lit_threshold     (carry[5].fields.lit_threshold),
    .shadow_threshold  (carry[5].fields.shadow_threshold),
    .result_visibility (res_visibility),
    .result_blocker    (res_blocker),
    .result_class      (res_class)
  );

  always_ff @(posedge stage_clock[6]) begin
    res_tag <= carry[5].fields.tag;
    res_depth <= carry[5].fields.depth;
    res_cascade <= carry[5].fields.cascade;
  end

  assign res_valid = valid_q[6];
  assign res_last = last_q[6];
  assign res_take = take_q[6];

endmodule
