module shr_feeder
  import shr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      stall,
  input  logic                      scan_en,

  input  logic                      group_valid,
  input  logic [LANES*SAMPLE_W-1:0] group_samples,
  output logic                      group_pop,
  input  logic                      group_landed,
  input  logic [LANES*14-1:0]       landed_fields,
  input  logic [LANES*14-1:0]       queued_fields,

  input  logic                      front_buffer,
  input  logic                      front_valid,
  output logic                      screen_tile_done,

  output logic                      beat_valid,
  output logic                      beat_last,
  output logic [LANES-1:0]          beat_take,
  output logic [1:0]                beat_cascade,
  output logic                      beat_buffer,
  output logic [MAP_BANKS-1:0][5:0] beat_address,
  output logic [LANES*SAMPLE_W-1:0] beat_samples
);

  localparam int BASES = MAX_WINDOW_BASE / 4 + 1;

  function automatic logic [2:0] block_index(logic [BASES-1:0] base);
    block_index = 3'd0;
    for (int index = 0; index < BASES; index++) begin
      if (base[index]) block_index |= 3'(index);
    end
  endfunction

  // block pair of the bank with the given parity, for a one-hot window base
  function automatic logic [1:0] block_pair(logic [BASES-1:0] base, logic parity);
    block_pair = 2'd0;
    for (int index = 0; index < BASES; index++) begin
      if (base[index]) block_pair |= 2'((index + 1 - int'(parity)) / 2);
    end
  endfunction

  logic [LANES-1:0]   waiting;
  logic [7:0]         group_count;
  logic               tile_last_group;

  // fresh group, either just landed or queued behind the head
  logic               landed_one_window;
  logic [BASES-1:0]   landed_base_u;
  logic [BASES-1:0]   landed_base_v;
  logic [1:0]         landed_cascade;
  logic               queued_one_window;
  logic [BASES-1:0]   queued_base_u;
  logic [BASES-1:0]   queued_base_v;
  logic [1:0]         queued_cascade;
  logic               queued_one_window_q;
  logic [BASES-1:0]   queued_base_u_q;
  logic [BASES-1:0]   queued_base_v_q;
  logic [1:0]         queued_cascade_q;
  logic               one_window;
  logic [BASES-1:0]   fresh_base_u;
  logic [BASES-1:0]   fresh_base_v;
  logic [1:0]         fresh_cascade;

  // head group, per lane
  logic [1:0]         cascade [LANES];
  logic [BASES-1:0]   start_u_from [LANES];
  logic [BASES-1:0]   start_v_from [LANES];
  logic [BASES-1:0]   end_u_within [LANES];
  logic [BASES-1:0]   end_v_within [LANES];
  logic [BASES-1:0]   own_u [LANES];
  logic [BASES-1:0]   own_v [LANES];
  logic [BASES-1:0]   end_u_base [LANES];
  logic [BASES-1:0]   end_v_base [LANES];

  // head group, lane pairs
  logic [LANES-1:0]   same_cascade [LANES];
  logic [LANES-1:0]   clears_end [LANES];
  logic [LANES-1:0]   fits_own_base [LANES];

  logic               relations_valid;
  logic [1:0]         cascade_q [LANES];
  logic [BASES-1:0]   start_u_from_q [LANES];
  logic [BASES-1:0]   start_v_from_q [LANES];
  logic [LANES-1:0]   same_cascade_q [LANES];
  logic [LANES-1:0]   clears_end_q [LANES];
  logic [LANES-1:0]   fits_own_base_q [LANES];

  logic [LANES-1:0]   lowest;
  logic [1:0]         lowest_cascade;
  logic [LANES-1:0]   lowest_own_row;
  logic [LANES-1:0]   lowest_clears;
  logic [BASES-1:0]   lowest_own_u;
  logic [BASES-1:0]   lowest_own_v;
  logic [LANES-1:0]   candidate;
  logic [LANES-1:0]   fits_shared;
  logic               lowest_fits;
  logic [LANES-1:0]   take;
  logic [BASES-1:0]   shared_u_from;
  logic [BASES-1:0]   shared_v_from;
  logic [LANES-1:0]   fits_all;
  logic               waiting_one_cascade;
  logic               last;

  logic [BASES-1:0]   next_base_u;
  logic [BASES-1:0]   next_base_v;
  logic               issue;
  logic               beat_clock;

  // footprint span of every lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign cascade[lane] = group_samples[lane*SAMPLE_W+SMP_CASCADE_LSB +: 2];

    shr_front_span head_u (
      .halves     (group_samples[lane*SAMPLE_W+SMP_U_LSB+7 +: 6]),
      .start_from (start_u_from[lane]),
      .end_within (end_u_within[lane])
    );

    shr_front_span head_v (
      .halves     (group_samples[lane*SAMPLE_W+SMP_V_LSB+7 +: 6]),
      .start_from (start_v_from[lane]),
      .end_within (end_v_within[lane])
    );

    assign own_u[lane] = start_u_from[lane] & ~(start_u_from[lane] >> 1);
    assign own_v[lane] = start_v_from[lane] & ~(start_v_from[lane] >> 1);
    assign end_u_base[lane] = end_u_within[lane] & ~(end_u_within[lane] << 1);
    assign end_v_base[lane] = end_v_within[lane] & ~(end_v_within[lane] << 1);
  end

  // first beat of a fresh group, issued at once when the whole group fits one window
  // a group that has just landed is tested from its landing copy, one queued behind the head a cycle ahead of its turn.
  shr_front_window landed (
    .fields     (landed_fields),
    .one_window (landed_one_window),
    .base_u     (landed_base_u),
    .base_v     (landed_base_v),
    .cascade    (landed_cascade)
  );

  shr_front_window queued (
    .fields     (queued_fields),
    .one_window (queued_one_window),
    .base_u     (queued_base_u),
    .base_v     (queued_base_v),
    .cascade    (queued_cascade)
  );

  always_ff @(posedge clk) begin
    queued_one_window_q <= queued_one_window;
    queued_base_u_q <= queued_base_u;
    queued_base_v_q <= queued_base_v;
    queued_cascade_q <= queued_cascade;
  end

  assign one_window = group_landed ? landed_one_window : queued_one_window_q;
  assign fresh_base_u = group_landed ? landed_base_u : queued_base_u_q;
  assign fresh_base_v = group_landed ? landed_base_v : queued_base_v_q;
  assign fresh_cascade = group_landed ? landed_cascade : queued_cascade_q;

  // lane pairs, registered so that later beats start from flops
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

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      cascade_q[lane] <= cascade[lane];
      start_u_from_q[lane] <= start_u_from[lane];
      start_v_from_q[lane] <= start_v_from[lane];
      same_cascade_q[lane] <= same_cascade[lane];
      clears_end_q[lane] <= clears_end[lane];
      fits_own_base_q[lane] <= fits_own_base[lane];
    end
  end

  // later beats, lowest waiting lane and its candidates
  assign lowest = waiting & -waiting;

  always_comb begin
    lowest_cascade = 2'd0;
    lowest_own_row = '0;
    lowest_clears = '0;
    lowest_own_u = '0;
    lowest_own_v = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lowest[lane]) begin
        lowest_cascade |= cascade_q[lane];
        lowest_own_row |= fits_own_base_q[lane];
        lowest_clears |= clears_end_q[lane];
        lowest_own_u |= start_u_from_q[lane] & ~(start_u_from_q[lane] >> 1);
        lowest_own_v |= start_v_from_q[lane] & ~(start_v_from_q[lane] >> 1);
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_candidate
    assign candidate[lane] = waiting[lane] & |(lowest & same_cascade_q[lane]);
    assign fits_shared[lane] = &(~candidate | clears_end_q[lane]);
    assign fits_all[lane] = &(~waiting | clears_end_q[lane]);
  end

  // same as fits_shared of the lowest lane, but its row is picked before the candidates are known
  assign lowest_fits = &(~candidate | lowest_clears);
  assign take = candidate & (lowest_fits ? fits_shared : lowest_own_row);

  // the group ends when every waiting lane shares a cascade and all of them fit one base
  // this is worked out from waiting rather than from take, which keeps it off the take path.
  always_comb begin
    waiting_one_cascade = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      waiting_one_cascade &= ~waiting[lane] | &(~waiting | same_cascade_q[lane]);
    end
  end

  assign last = waiting_one_cascade
              & (&(~waiting | fits_all) | (~|(lowest & fits_all) & &(~waiting | lowest_own_row)));

  // shared base of the candidates
  always_comb begin
    for (int base = 0; base < BASES; base++) begin
      shared_u_from[base] = 1'b1;
      shared_v_from[base] = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        shared_u_from[base] &= start_u_from_q[lane][base] | ~candidate[lane];
        shared_v_from[base] &= start_v_from_q[lane][base] | ~candidate[lane];
      end
    end
  end

  always_comb begin
    if (~relations_valid) begin
      next_base_u = fresh_base_u;
      next_base_v = fresh_base_v;
    end else if (lowest_fits) begin
      next_base_u = shared_u_from & ~(shared_u_from >> 1);
      next_base_v = shared_v_from & ~(shared_v_from >> 1);
    end else begin
      next_base_u = lowest_own_u;
      next_base_v = lowest_own_v;
    end
  end

  // issue and group hand-off
  // a fresh group has no registered lane pairs yet, so it waits one cycle unless it fits one window.
  assign issue = group_valid & front_valid & ~stall & (relations_valid | one_window);
  assign group_pop = issue & (~relations_valid | last);
  assign screen_tile_done = group_pop & tile_last_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '1;
      group_count <= 8'd0;
      tile_last_group <= 1'b0;
      relations_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      relations_valid <= group_valid & ~group_pop;
      if (issue) waiting <= group_pop ? '1 : waiting & ~take;
      if (group_pop) group_count <= group_count + 8'd1;
      if (group_pop) tile_last_group <= group_count == 8'(GROUPS_PER_SCREEN_TILE - 2);
      if (~stall) beat_valid <= issue;
    end
  end

  // beat register
  shr_clock_gate beat_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_last <= ~relations_valid | last;
    beat_take <= relations_valid ? take : '1;
    beat_cascade <= relations_valid ? lowest_cascade : fresh_cascade;
    beat_buffer <= front_buffer;
    beat_samples <= group_samples;
  end

  // bank word address, bank = {block row[0], block column[0]}
  for (genvar bank = 0; bank < MAP_BANKS; bank++) begin : g_address
    always_ff @(posedge beat_clock) begin
      beat_address[bank] <= {relations_valid ? lowest_cascade : fresh_cascade,
                             block_pair(next_base_v, 1'(bank / 2)),
                             block_pair(next_base_u, 1'(bank % 2))};
    end
  end

endmodule
