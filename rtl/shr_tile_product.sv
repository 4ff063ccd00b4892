module shr_tile_product (
  input  logic signed [15:0] gradient,
  input  logic [7:0]         fraction,
  output logic [15:0]        offset
);

  logic [8:0][23:0] rows;
  logic [23:0]      sum;
  logic [23:0]      carry;
  logic [23:0]      product;

  // partial products with the gradient sign bit inverted
  for (genvar j = 0; j < 8; j++) begin : partial_products
    assign rows[j] = 24'({!(fraction[j] && gradient[15]), fraction[j] ? gradient[14:0] : 15'd0}) << j;
  end

  // the inverted sign bits are worth 2^15 (2^8 - 1) too much
  assign rows[8] = 24'(-(32768 * 255));

  shr_tile_compressor #(
    .ROWS  (9),
    .WIDTH (24)
  ) tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign product = sum + carry;
  assign offset = product[23:8];

endmodule
