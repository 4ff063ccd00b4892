module shr_tile_divide #(
  parameter int FOOTPRINT = shr_pkg::FOOTPRINT,
  localparam int BLOCKER_SUM_W = $clog2(65535 * FOOTPRINT * FOOTPRINT + 1),
  localparam int PRODUCT_W = BLOCKER_SUM_W + 21
) (
  input  logic                     clk,
  input  logic [BLOCKER_SUM_W-1:0] blocker_sum,
  input  logic [20:0]              reciprocal,
  output logic [PRODUCT_W-1:0]     product_sum,
  output logic [PRODUCT_W-1:0]     product_carry
);

  logic [20:0][PRODUCT_W-1:0] rows;
  logic [PRODUCT_W-1:0]       sum;
  logic [PRODUCT_W-1:0]       carry;

  // S times the reciprocal, left in carry-save form for the last stage
  for (genvar j = 0; j < 21; j++) begin : partial_products
    assign rows[j] = reciprocal[j] ? PRODUCT_W'(blocker_sum) << j : '0;
  end

  shr_tile_compressor #(
    .ROWS  (21),
    .WIDTH (PRODUCT_W)
  ) tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  always_ff @(posedge clk) begin
    product_sum <= sum;
    product_carry <= carry;
  end

endmodule
