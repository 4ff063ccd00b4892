module shr_tile_sums #(
  parameter int FOOTPRINT = shr_pkg::FOOTPRINT,
  localparam int ROW_W = $clog2(256 * (FOOTPRINT - 1) + 1),
  localparam int LEADING_W = $clog2(256 * (FOOTPRINT - 1) * (FOOTPRINT - 1) + 1),
  localparam int BLOCKER_ROW_W = 16 + $clog2(FOOTPRINT),
  localparam int VISIBLE_W = $clog2(65536 * (FOOTPRINT - 1) * (FOOTPRINT - 1) + 1),
  localparam int BLOCKER_SUM_W = $clog2(65535 * FOOTPRINT * FOOTPRINT + 1)
) (
  input  logic                                    clk,
  input  logic [LEADING_W-1:0]                    leading_rows,
  input  logic signed [ROW_W:0]                   edge_difference,
  input  logic [7:0]                              fraction_v,
  input  logic [FOOTPRINT-1:0][BLOCKER_ROW_W-1:0] blocker_rows,
  output logic [VISIBLE_W-1:0]                    visible,
  output logic [BLOCKER_SUM_W-1:0]                blocker_sum
);

  localparam int SIGN = ROW_W;
  localparam int HALF_DIVISOR = 8 * (FOOTPRINT - 1) * (FOOTPRINT - 1);

  logic [9:0][VISIBLE_W-1:0]       visible_rows;
  logic [VISIBLE_W-1:0]            visible_sum;
  logic [VISIBLE_W-1:0]            visible_carry;
  logic [FOOTPRINT-1:0][BLOCKER_SUM_W-1:0] blocker_terms;
  logic [BLOCKER_SUM_W-1:0]        blocker_sum_sum;
  logic [BLOCKER_SUM_W-1:0]        blocker_sum_carry;

  // 256 sum(rows before the last) + fv (last - first), plus half the divisor
  for (genvar j = 0; j < 8; j++) begin : partial_products
    assign visible_rows[j] = VISIBLE_W'({!(fraction_v[j] && edge_difference[SIGN]), fraction_v[j] ? edge_difference[SIGN-1:0] : SIGN'(0)}) << j;
  end

  assign visible_rows[8] = VISIBLE_W'({leading_rows, 8'h00});

  // the inverted sign bits are worth 2^SIGN (2^8 - 1) too much
  assign visible_rows[9] = VISIBLE_W'(HALF_DIVISOR - (1 << SIGN) * 255);

  shr_tile_compressor #(
    .ROWS  (10),
    .WIDTH (VISIBLE_W)
  ) visible_tree (
    .rows  (visible_rows),
    .sum   (visible_sum),
    .carry (visible_carry)
  );

  // blocker depth sum
  for (genvar b = 0; b < FOOTPRINT; b++) begin : blocker_rows_widened
    assign blocker_terms[b] = BLOCKER_SUM_W'(blocker_rows[b]);
  end

  shr_tile_compressor #(
    .ROWS  (FOOTPRINT),
    .WIDTH (BLOCKER_SUM_W)
  ) blocker_tree (
    .rows  (blocker_terms),
    .sum   (blocker_sum_sum),
    .carry (blocker_sum_carry)
  );

  always_ff @(posedge clk) begin
    visible <= visible_sum + visible_carry;
    blocker_sum <= blocker_sum_sum + blocker_sum_carry;
  end

endmodule
