module shr_tile_round #(
  parameter int FOOTPRINT = shr_pkg::FOOTPRINT,
  localparam int VISIBLE_W = $clog2(65536 * (FOOTPRINT - 1) * (FOOTPRINT - 1) + 1)
) (
  input  logic                 clk,
  input  logic [VISIBLE_W-1:0] visible,
  output logic [11:0]          visibility
);

  logic [12:0] quotient;
  logic        tie;
  logic [11:0] visibility_next;

  // visible already holds V plus half the divisor
  if (FOOTPRINT == 4) begin : ninths
    // the divisor is 144. floor((V + 72) / 16) is divided by 9 with the
    // reciprocal 58255 / 2^19, which is exact below 2^16. The fraction bits of
    // that product stay below 1/16 exactly when the quotient has no remainder.
    logic [15:0]      scaled;
    logic [6:0][31:0] rows;
    logic [31:0]      sum;
    logic [31:0]      carry;
    logic [31:0]      product;

    assign scaled = visible[19:4];

    // 58255 = 2^16 - 2^13 + 2^10 - 2^7 + 2^4 - 1, negated terms by inversion
    assign rows[0] = 32'(scaled) << 16;
    assign rows[1] = ~(32'(scaled) << 13);
    assign rows[2] = 32'(scaled) << 10;
    assign rows[3] = ~(32'(scaled) << 7);
    assign rows[4] = 32'(scaled) << 4;
    assign rows[5] = ~32'(scaled);
    assign rows[6] = 32'd3;

    shr_tile_compressor #(
      .ROWS  (7),
      .WIDTH (32)
    ) tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    assign product = sum + carry;
    assign quotient = product[31:19];
    assign tie = (visible[3:0] == 4'd0) && (product[18:15] == 4'd0);
  end else begin : power_of_two
    localparam int SHIFT = (FOOTPRINT == 3) ? 6 : 8;

    assign quotient = 13'(visible >> SHIFT);
    assign tie = visible[SHIFT-1:0] == '0;
  end

  // ties go to even, then saturate
  assign visibility_next = quotient[12] ? 12'hFFF : {quotient[11:1], quotient[0] & !tie};

  always_ff @(posedge clk) begin
    visibility <= visibility_next;
  end

endmodule
