module shr_front_beat
  import shr_pkg::*;
(
  input  logic [LANES-1:0]                      waiting,
  input  logic [LANES-1:0][1:0]                 cascade,
  input  logic [LANES-1:0][MAX_WINDOW_BASE/4:0] start_u_from,
  input  logic [LANES-1:0][MAX_WINDOW_BASE/4:0] start_v_from,
  input  logic [LANES-1:0][LANES-1:0]           same_cascade,
  input  logic [LANES-1:0][LANES-1:0]           clears_end,
  input  logic [LANES-1:0][LANES-1:0]           fits_own_base,
  output logic [LANES-1:0]                      take,
  output logic                                  last,
  output logic [1:0]                            lowest_cascade,
  output logic [MAX_WINDOW_BASE/4:0]            base_u,
  output logic [MAX_WINDOW_BASE/4:0]            base_v
);

  localparam int BASES = MAX_WINDOW_BASE / 4 + 1;

  logic [LANES-1:0] lowest;
  logic [LANES-1:0] lowest_own_row;
  logic [LANES-1:0] lowest_clears;
  logic [BASES-1:0] lowest_own_u;
  logic [BASES-1:0] lowest_own_v;
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] fits_shared;
  logic [LANES-1:0] fits_all;
  logic             lowest_fits;
  logic             waiting_one_cascade;
  logic [BASES-1:0] shared_u_from;
  logic [BASES-1:0] shared_v_from;

  // lowest waiting lane and its candidates
  assign lowest = waiting & -waiting;

  always_comb begin
    lowest_cascade = 2'd0;
    lowest_own_row = '0;
    lowest_clears = '0;
    lowest_own_u = '0;
    lowest_own_v = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lowest[lane]) begin
        lowest_cascade |= cascade[lane];
        lowest_own_row |= fits_own_base[lane];
        lowest_clears |= clears_end[lane];
        lowest_own_u |= start_u_from[lane] & ~(start_u_from[lane] >> 1);
        lowest_own_v |= start_v_from[lane] & ~(start_v_from[lane] >> 1);
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_candidate
    assign candidate[lane] = waiting[lane] & |(lowest & same_cascade[lane]);
    assign fits_shared[lane] = &(~candidate | clears_end[lane]);
    assign fits_all[lane] = &(~waiting | clears_end[lane]);
  end

  // same as fits_shared of the lowest lane, but its row is picked before the candidates are known
  assign lowest_fits = &(~candidate | lowest_clears);
  assign take = candidate & (lowest_fits ? fits_shared : lowest_own_row);

  // the group ends when every waiting lane shares a cascade and all of them fit one base
  // this is worked out from waiting rather than from take, which keeps it off the take path.
  always_comb begin
    waiting_one_cascade = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      waiting_one_cascade &= ~waiting[lane] | &(~waiting | same_cascade[lane]);
    end
  end

  assign last = waiting_one_cascade
              & (&(~waiting | fits_all) | (~|(lowest & fits_all) & &(~waiting | lowest_own_row)));

  // shared base of the candidates
  for (genvar base = 0; base < BASES; base++) begin : g_shared
    logic [LANES-1:0] lane_u_from;
    logic [LANES-1:0] lane_v_from;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_u_from[lane] = start_u_from[lane][base];
      assign lane_v_from[lane] = start_v_from[lane][base];
    end

    assign shared_u_from[base] = &(lane_u_from | ~candidate);
    assign shared_v_from[base] = &(lane_v_from | ~candidate);
  end

  assign base_u = lowest_fits ? shared_u_from & ~(shared_u_from >> 1) : lowest_own_u;
  assign base_v = lowest_fits ? shared_v_from & ~(shared_v_from >> 1) : lowest_own_v;

endmodule
