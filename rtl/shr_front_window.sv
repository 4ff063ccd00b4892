module shr_front_window
  import shr_pkg::*;
(
  input  logic [LANES*14-1:0]         fields,
  output logic                        one_window,
  output logic [MAX_WINDOW_BASE/4:0]  base_u,
  output logic [MAX_WINDOW_BASE/4:0]  base_v,
  output logic [1:0]                  cascade
);

  localparam int BASES = MAX_WINDOW_BASE / 4 + 1;

  logic [1:0]       lane_cascade [LANES];
  logic [BASES-1:0] start_u_from [LANES];
  logic [BASES-1:0] start_v_from [LANES];
  logic [BASES-1:0] end_u_within [LANES];
  logic [BASES-1:0] end_v_within [LANES];

  logic [BASES-1:0] group_u_from;
  logic [BASES-1:0] group_v_from;
  logic [BASES-1:0] group_u_within;
  logic [BASES-1:0] group_v_within;
  logic             one_cascade;

  // fields of a lane: cascade, u[12:7], v[12:7]
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_cascade[lane] = fields[lane*14+12 +: 2];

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
  end

  // smallest start and largest end over the group
  always_comb begin
    group_u_from = '1;
    group_v_from = '1;
    group_u_within = '1;
    group_v_within = '1;
    one_cascade = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      group_u_from &= start_u_from[lane];
      group_v_from &= start_v_from[lane];
      group_u_within &= end_u_within[lane];
      group_v_within &= end_v_within[lane];
      one_cascade &= lane_cascade[lane] == lane_cascade[0];
    end
  end

  assign one_window = one_cascade & |(group_u_from & group_u_within) & |(group_v_from & group_v_within);
  assign base_u = group_u_from & ~(group_u_from >> 1);
  assign base_v = group_v_from & ~(group_v_from >> 1);
  assign cascade = lane_cascade[0];

endmodule
