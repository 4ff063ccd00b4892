module shr_tile_classify #(
  parameter int FOOTPRINT = shr_pkg::FOOTPRINT,
  localparam int BLOCKER_SUM_W = $clog2(65535 * FOOTPRINT * FOOTPRINT + 1),
  localparam int PRODUCT_W = BLOCKER_SUM_W + 21
) (
  input  logic                     clk,
  input  logic [11:0]              visibility,
  input  logic [PRODUCT_W-1:0]     product_sum,
  input  logic [PRODUCT_W-1:0]     product_carry,
  input  logic [2:0]               reciprocal_shift,
  input  logic                     blocked,
  input  logic signed [17:0]       ambiguous_margin,
  input  logic [11:0]              lit_threshold,
  input  logic [11:0]              shadow_threshold,
  output logic [11:0]              result_visibility,
  output logic [15:0]              result_blocker,
  output logic [1:0]               result_class
);

  localparam int EXCESS_W = PRODUCT_W + 2;

  logic [4:0]           shift;
  logic [PRODUCT_W-1:0] product;
  logic [PRODUCT_W-1:0] scaled;
  logic [EXCESS_W-1:0]  margin_scaled;
  logic [2:0][EXCESS_W-1:0] rows;
  logic [EXCESS_W-1:0]  sum;
  logic [EXCESS_W-1:0]  carry;
  logic [EXCESS_W-1:0]  excess;
  logic                 ambiguous;
  logic [1:0]           class_next;

  // blocker average
  assign shift = 5'd20 + 5'(reciprocal_shift);
  assign product = product_sum + product_carry;
  assign scaled = product >> shift;

  // the blocker average reaches d16 - A + 1 exactly when the product reaches
  // that margin times 2^(20 + s), so the test runs on the carry-save product
  // in parallel with its final add.
  assign margin_scaled = EXCESS_W'(ambiguous_margin) <<< shift;
  assign rows = {EXCESS_W'(product_sum), EXCESS_W'(product_carry), ~margin_scaled};

  shr_tile_compressor #(
    .ROWS  (3),
    .WIDTH (EXCESS_W)
  ) margin_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign excess = sum + carry + EXCESS_W'(1);
  assign ambiguous = blocked && !excess[EXCESS_W-1];

  always_comb begin
    if (ambiguous)
      class_next = shr_pkg::CLASS_AMBIGUOUS;
    else if (visibility >= lit_threshold)
      class_next = shr_pkg::CLASS_LIT;
    else if (visibility <= shadow_threshold)
      class_next = shr_pkg::CLASS_SHADOWED;
    else
      class_next = shr_pkg::CLASS_PENUMBRA;
  end

  always_ff @(posedge clk) begin
    result_visibility <= visibility;
    result_blocker <= 16'(scaled);
    result_class <= class_next;
  end

endmodule
