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
  logic               relations_valid;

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

  // lane pairs of the fresh group
  logic [LANES-1:0][1:0]       landed_lane_cascade;
  logic [LANES-1:0][BASES-1:0] landed_start_u_from;
  logic [LANES-1:0][BASES-1:0] landed_start_v_from;
  logic [LANES-1:0][LANES-1:0] landed_same_cascade;
  logic [LANES-1:0][LANES-1:0] landed_clears_end;
  logic [LANES-1:0][LANES-1:0] landed_fits_own_base;
  logic [LANES-1:0][1:0]       queued_lane_cascade;
  logic [LANES-1:0][BASES-1:0] queued_start_u_from;
  logic [LANES-1:0][BASES-1:0] queued_start_v_from;
  logic [LANES-1:0][LANES-1:0] queued_same_cascade;
  logic [LANES-1:0][LANES-1:0] queued_clears_end;
  logic [LANES-1:0][LANES-1:0] queued_fits_own_base;
  logic [LANES-1:0][1:0]       queued_lane_cascade_q;
  logic [LANES-1:0][BASES-1:0] queued_start_u_from_q;
  logic [LANES-1:0][BASES-1:0] queued_start_v_from_q;
  logic [LANES-1:0][LANES-1:0] queued_same_cascade_q;
  logic [LANES-1:0][LANES-1:0] queued_clears_end_q;
  logic [LANES-1:0][LANES-1:0] queued_fits_own_base_q;
  logic [LANES-1:0][1:0]       fresh_lane_cascade;
  logic [LANES-1:0][BASES-1:0] fresh_start_u_from;
  logic [LANES-1:0][BASES-1:0] fresh_start_v_from;
  logic [LANES-1:0][LANES-1:0] fresh_same_cascade;
  logic [LANES-1:0][LANES-1:0] fresh_clears_end;
  logic [LANES-1:0][LANES-1:0] fresh_fits_own_base;

  // lane pairs of the head group, held for its later beats
  logic [LANES-1:0][1:0]       head_lane_cascade;
  logic [LANES-1:0][BASES-1:0] head_start_u_from;
  logic [LANES-1:0][BASES-1:0] head_start_v_from;
  logic [LANES-1:0][LANES-1:0] head_same_cascade;
  logic [LANES-1:0][LANES-1:0] head_clears_end;
  logic [LANES-1:0][LANES-1:0] head_fits_own_base;

  logic [LANES-1:0]   first_take;
  logic               first_last;
  logic [BASES-1:0]   first_base_u;
  logic [BASES-1:0]   first_base_v;
  logic [LANES-1:0]   later_take;
  logic               later_last;
  logic [1:0]         later_cascade;
  logic [BASES-1:0]   later_base_u;
  logic [BASES-1:0]   later_base_v;

  logic               fresh_last;
  logic [LANES-1:0]   fresh_take;
  logic               last;
  logic [LANES-1:0]   take;
  logic [1:0]         cascade;
  logic [BASES-1:0]   next_base_u;
  logic [BASES-1:0]   next_base_v;
  logic               issue;
  logic               beat_clock;

  // one-window test of a fresh group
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

  // lane pairs of a fresh group, from the same two copies
  shr_front_pairs landed_pairs (
    .fields        (landed_fields),
    .cascade       (landed_lane_cascade),
    .start_u_from  (landed_start_u_from),
    .start_v_from  (landed_start_v_from),
    .same_cascade  (landed_same_cascade),
    .clears_end    (landed_clears_end),
    .fits_own_base (landed_fits_own_base)
  );

  shr_front_pairs queued_pairs (
    .fields        (queued_fields),
    .cascade       (queued_lane_cascade),
    .start_u_from  (queued_start_u_from),
    .start_v_from  (queued_start_v_from),
    .same_cascade  (queued_same_cascade),
    .clears_end    (queued_clears_end),
    .fits_own_base (queued_fits_own_base)
  );

  always_ff @(posedge clk) begin
    queued_lane_cascade_q <= queued_lane_cascade;
    queued_start_u_from_q <= queued_start_u_from;
    queued_start_v_from_q <= queued_start_v_from;
    queued_same_cascade_q <= queued_same_cascade;
    queued_clears_end_q <= queued_clears_end;
    queued_fits_own_base_q <= queued_fits_own_base;
  end

  assign fresh_lane_cascade = group_landed ? landed_lane_cascade : queued_lane_cascade_q;
  assign fresh_start_u_from = group_landed ? landed_start_u_from : queued_start_u_from_q;
  assign fresh_start_v_from = group_landed ? landed_start_v_from : queued_start_v_from_q;
  assign fresh_same_cascade = group_landed ? landed_same_cascade : queued_same_cascade_q;
  assign fresh_clears_end = group_landed ? landed_clears_end : queued_clears_end_q;
  assign fresh_fits_own_base = group_landed ? landed_fits_own_base : queued_fits_own_base_q;

  // the head group's pairs are taken at its first cycle and held, so later beats start from flops
  always_ff @(posedge clk) begin
    if (~relations_valid) begin
      head_lane_cascade <= fresh_lane_cascade;
      head_start_u_from <= fresh_start_u_from;
      head_start_v_from <= fresh_start_v_from;
      head_same_cascade <= fresh_same_cascade;
      head_clears_end <= fresh_clears_end;
      head_fits_own_base <= fresh_fits_own_base;
    end
  end

  // first beat of a fresh group, every lane waiting
  shr_front_beat first_beat (
    .waiting        ('1),
    .cascade        (fresh_lane_cascade),
    .start_u_from   (fresh_start_u_from),
    .start_v_from   (fresh_start_v_from),
    .same_cascade   (fresh_same_cascade),
    .clears_end     (fresh_clears_end),
    .fits_own_base  (fresh_fits_own_base),
    .take           (first_take),
    .last           (first_last),
    .lowest_cascade (),
    .base_u         (first_base_u),
    .base_v         (first_base_v)
  );

  // later beats of the head group
  shr_front_beat later_beat (
    .waiting        (waiting),
    .cascade        (head_lane_cascade),
    .start_u_from   (head_start_u_from),
    .start_v_from   (head_start_v_from),
    .same_cascade   (head_same_cascade),
    .clears_end     (head_clears_end),
    .fits_own_base  (head_fits_own_base),
    .take           (later_take),
    .last           (later_last),
    .lowest_cascade (later_cascade),
    .base_u         (later_base_u),
    .base_v         (later_base_v)
  );

  // a group that fits one window takes every lane at the base of the whole group
  assign fresh_last = one_window | first_last;
  assign fresh_take = one_window ? '1 : first_take;

  assign last = relations_valid ? later_last : fresh_last;
  assign take = relations_valid ? later_take : fresh_take;
  assign cascade = relations_valid ? later_cascade : fresh_cascade;

  always_comb begin
    if (relations_valid) begin
      next_base_u = later_base_u;
      next_base_v = later_base_v;
    end else if (one_window) begin
      next_base_u = fresh_base_u;
      next_base_v = fresh_base_v;
    end else begin
      next_base_u = first_base_u;
      next_base_v = first_base_v;
    end
  end

  // issue and group hand-off
  assign issue = group_valid & front_valid & ~stall;
  assign group_pop = issue & last;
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
    beat_last <= last;
    beat_take <= take;
    beat_cascade <= cascade;
    beat_buffer <= front_buffer;
    beat_samples <= group_samples;
  end

  // bank word address, bank = {block row[0], block column[0]}
  for (genvar bank = 0; bank < MAP_BANKS; bank++) begin : g_address
    always_ff @(posedge beat_clock) begin
      beat_address[bank] <= {cascade,
                             block_pair(next_base_v, 1'(bank / 2)),
                             block_pair(next_base_u, 1'(bank % 2))};
    end
  end

endmodule
