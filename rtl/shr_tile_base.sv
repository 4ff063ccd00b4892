module shr_tile_base #(
  parameter int FOOTPRINT = shr_pkg::FOOTPRINT
) (
  input  logic                       clk,
  input  logic [23:0]                depth,
  input  logic signed [15:0]         bias,
  input  logic signed [15:0]         gradient_u,
  input  logic signed [15:0]         gradient_v,
  input  logic [7:0]                 fraction_u,
  input  logic [7:0]                 fraction_v,
  output logic signed [15:0]         offset_u,
  output logic signed [15:0]         offset_v,
  output logic [FOOTPRINT-1:0][25:0] row_depth,
  output logic [8:0]                 first_weight_u
);

  localparam int HALF = (FOOTPRINT - 1) / 2;

  logic [15:0]                offset_u_next;
  logic [15:0]                offset_v_next;
  logic [FOOTPRINT-1:0][25:0] row_depth_next;

  // floor(gx fu / 256) and floor(gy fv / 256)
  shr_tile_product offset_u_product (
    .gradient (gradient_u),
    .fraction (fraction_u),
    .offset   (offset_u_next)
  );

  shr_tile_product offset_v_product (
    .gradient (gradient_v),
    .fraction (fraction_v),
    .offset   (offset_v_next)
  );

  // d - b + gy (b' - h) per row, left short by one, or by two where the
  // gradient term is negated
  for (genvar b = 0; b < FOOTPRINT; b++) begin : rows
    localparam int OFFSET = b - HALF;

    logic [25:0]      step;
    logic [2:0][25:0] terms;
    logic [25:0]      sum;
    logic [25:0]      carry;

    if (OFFSET > 0) begin : above
      assign step = 26'(gradient_v) <<< (OFFSET - 1);
    end else if (OFFSET < 0) begin : below
      assign step = ~(26'(gradient_v) <<< (-OFFSET - 1));
    end else begin : centre
      assign step = '0;
    end

    assign terms = {26'(depth), ~26'(bias), step};

    shr_tile_compressor #(
      .ROWS  (3),
      .WIDTH (26)
    ) tree (
      .rows  (terms),
      .sum   (sum),
      .carry (carry)
    );

    assign row_depth_next[b] = sum + carry;
  end

  always_ff @(posedge clk) begin
    offset_u <= offset_u_next;
    offset_v <= offset_v_next;
    row_depth <= row_depth_next;
    first_weight_u <= 9'd256 - 9'(fraction_u);
  end

endmodule
