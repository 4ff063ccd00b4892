module shr_front_pairs
  import shr_pkg::*;
(
  input  logic [LANES*14-1:0]                   fields,
  output logic [LANES-1:0][1:0]                 cascade,
  output logic [LANES-1:0][MAX_WINDOW_BASE/4:0] start_u_from,
  output logic [LANES-1:0][MAX_WINDOW_BASE/4:0] start_v_from,
  output logic [LANES-1:0][LANES-1:0]           same_cascade,
  output logic [LANES-1:0][LANES-1:0]           clears_end,
  output logic [LANES-1:0][LANES-1:0]           fits_own_base
);

  localparam int BASES = MAX_WINDOW_BASE / 4 + 1;

  logic [BASES-1:0] end_u_within [LANES];
  logic [BASES-1:0] end_v_within [LANES];
  logic [BASES-1:0] own_u [LANES];
  logic [BASES-1:0] own_v [LANES];
  logic [BASES-1:0] end_u_base [LANES];
  logic [BASES-1:0] end_v_base [LANES];

  // fields of a lane: cascade, u[12:7], v[12:7]
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign cascade[lane] = fields[lane*14+12 +: 2];

    shr_front_span span_u (
      .halves     (fields[lane*14+6 +: 6]),
      .start_from (start_u_from[lane]),
      .end_within (end_u_within[lane])
    );

    shr_front_span span_v (
      .halves     (fields[lane*14 +: 6]),
      .start_from (start_v_from[lane]),
      .end_within (end_v_within[lane])
    );

    assign own_u[lane] = start_u_from[lane] & ~(start_u_from[lane] >> 1);
    assign own_v[lane] = start_v_from[lane] & ~(start_v_from[lane] >> 1);
    assign end_u_base[lane] = end_u_within[lane] & ~(end_u_within[lane] << 1);
    assign end_v_base[lane] = end_v_within[lane] & ~(end_v_within[lane] << 1);
  end

  // clears_end[k][i]: lane i starts at or past the lowest base whose window still holds the end of lane k
  // fits_own_base[l][k]: lane k fits the window at the own base of lane l
  for (genvar row = 0; row < LANES; row++) begin : g_row
    for (genvar column = 0; column < LANES; column++) begin : g_column
      assign same_cascade[row][column] = cascade[row] == cascade[column];
      assign clears_end[row][column] = |(end_u_base[row] & start_u_from[column]) & |(end_v_base[row] & start_v_from[column]);
      assign fits_own_base[row][column] = |(own_u[row] & start_u_from[column] & end_u_within[column])
                                        & |(own_v[row] & start_v_from[column] & end_v_within[column]);
    end
  end

endmodule
