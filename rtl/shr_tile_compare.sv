module shr_tile_compare #(
  parameter int FOOTPRINT = shr_pkg::FOOTPRINT
) (
  input  logic                              clk,
  input  logic [FOOTPRINT*FOOTPRINT*16-1:0] taps,
  input  logic [FOOTPRINT-1:0][25:0]        row_depth,
  input  logic signed [15:0]                offset_u,
  input  logic signed [15:0]                offset_v,
  input  logic signed [15:0]                gradient_u,
  output logic [FOOTPRINT*FOOTPRINT-1:0]    lit
);

  localparam int HALF = (FOOTPRINT - 1) / 2;

  logic [FOOTPRINT*FOOTPRINT-1:0] lit_next;

  for (genvar a = 0; a < FOOTPRINT; a++) begin : columns
    localparam int OFFSET = a - HALF;

    logic [25:0] step;
    logic [25:0] column_sum;
    logic [25:0] column_carry;
    logic [25:0] majority;

    // gx (a - h) - pu - pv in carry-save form
    if (OFFSET > 0) begin : right
      assign step = 26'(gradient_u) <<< (OFFSET - 1);
    end else if (OFFSET < 0) begin : left
      assign step = ~(26'(gradient_u) <<< (-OFFSET - 1));
    end else begin : centre
      assign step = '0;
    end

    assign column_sum = step ^ ~26'(offset_u) ^ ~26'(offset_v);
    assign majority = (step & ~26'(offset_u)) | (step & ~26'(offset_v)) | (~26'(offset_u) & ~26'(offset_v));

    // the free carry-in completes the negation of the step
    assign column_carry = {majority[24:0], OFFSET < 0};

    // per-tap test
    // the receiver depth t is compared unclamped: floor(t / 256) <= m is the
    // same test as on the clamped depth, except above 0xFFFFFF, where a map
    // depth of 0xFFFF still passes.
    for (genvar b = 0; b < FOOTPRINT; b++) begin : taps_of_column
      localparam int INDEX = FOOTPRINT * b + a;

      // -256 (m + 1), plus the ones owed to the inverted bias, gradient and
      // offset terms
      localparam logic [7:0] CORRECTION = (b < HALF) ? 8'd4 : 8'd3;

      logic [15:0]      map_depth;
      logic [3:0][25:0] rows;
      logic [25:0]      sum;
      logic [25:0]      carry;
      logic [25:0]      excess;

      assign map_depth = taps[16*INDEX +: 16];
      assign rows = {row_depth[b], column_sum, column_carry, {2'b11, ~map_depth, CORRECTION}};

      shr_tile_compressor #(
        .ROWS  (4),
        .WIDTH (26)
      ) tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
      );

      assign excess = sum + carry;
      assign lit_next[INDEX] = excess[25] | (&map_depth);
    end
  end

  always_ff @(posedge clk) begin
    lit <= lit_next;
  end

endmodule
