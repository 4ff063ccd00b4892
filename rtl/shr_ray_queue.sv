module shr_ray_queue
  import shr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [LANES-1:0] push_valid,
  input  logic [SLOT_W-1:0] push_slot,
  input  logic [LANES-1:0][53:0] push_payload,

  // towards the ray request register
  output logic request_valid,
  output logic [RAY_REQ_W-1:0] request_data,
  input  logic request_ready,

  output logic [LANES-1:0] almost_full
);

  // each lane holds its oldest entry in a head register and the rest in a
  // ring of seven, so the output mux only picks among the eight heads
  localparam int ENTRY_W = SLOT_W + 54;
  localparam int RING_DEPTH = RAY_FIFO_DEPTH - 1;
  localparam int COUNT_W = 4;

  logic [ENTRY_W-1:0] head [LANES];
  logic [ENTRY_W-1:0] ring [LANES][RING_DEPTH];
  logic [2:0] ring_write [LANES];
  logic [2:0] ring_read [LANES];
  logic [COUNT_W-1:0] count [LANES];
  logic [LANES-1:0] occupied;
  logic [LANES-1:0] above_last;

  logic [ENTRY_W-1:0] entry [LANES];
  logic [LANES-1:0] several;
  logic stored;
  logic [LANES-1:0] upper_stored;
  logic [LANES-1:0] upper_pushed;
  logic [LANES-1:0] grant_stored;
  logic [LANES-1:0] grant_pushed;
  logic [LANES-1:0] grant;
  logic [2:0] lane_stored;
  logic [2:0] lane_pushed;
  logic [ENTRY_W-1:0] head_chosen;
  logic [ENTRY_W-1:0] entry_chosen;
  logic [ENTRY_W-1:0] chosen;
  logic transfer;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] bypass;
  logic [LANES-1:0] enter;
  logic [LANES-1:0] to_ring;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane] = {push_slot, push_payload[lane]};
      several[lane] = count[lane] > COUNT_W'(1);
    end
  end

  // round robin over queued lanes, or over pushing lanes when all are empty.
  // both choices are made in parallel and stored picks one at the end,
  // which keeps the bypass path into the request register short.
  assign stored = |occupied;
  assign upper_stored = occupied & above_last;
  assign upper_pushed = push_valid & above_last;
  assign grant_stored = (upper_stored != '0) ? (upper_stored & (~upper_stored + 1'b1)) : (occupied & (~occupied + 1'b1));
  assign grant_pushed = (upper_pushed != '0) ? (upper_pushed & (~upper_pushed + 1'b1)) : (push_valid & (~push_valid + 1'b1));
  assign grant = stored ? grant_stored : grant_pushed;

  always_comb begin
    lane_stored = '0;
    lane_pushed = '0;
    head_chosen = '0;
    entry_chosen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant_stored[lane]) begin
        lane_stored = lane_stored | 3'(lane);
        head_chosen = head_chosen | head[lane];
      end
      if (grant_pushed[lane]) begin
        lane_pushed = lane_pushed | 3'(lane);
        entry_chosen = entry_chosen | entry[lane];
      end
    end
  end

  assign chosen = stored ? head_chosen : entry_chosen;
  assign request_valid = stored | (|push_valid);
  assign request_data = {chosen[ENTRY_W-1:54], stored ? lane_stored : lane_pushed, chosen[53:0]};

  assign transfer = request_valid & request_ready;
  assign pop = (transfer && stored) ? grant : '0;
  assign bypass = (transfer && !stored) ? grant : '0;
  assign enter = push_valid & ~bypass;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      to_ring[lane] = enter[lane] & (count[lane] > COUNT_W'(pop[lane]));
    end
  end

  // a push is written into the ring even when it goes to the head or
  // bypasses, so that the ring enables do not depend on request_ready. only
  // a kept entry moves the pointer.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar slot = 0; slot < RING_DEPTH; slot++) begin : g_slot
      logic               load;
      logic               clock;
      logic [ENTRY_W-1:0] value;

      assign load = push_valid[lane] & (ring_write[lane] == 3'(slot));

      shr_clock_gate gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (clock)
      );

      always_ff @(posedge clock) begin
        value <= entry[lane];
      end

      assign ring[lane][slot] = value;
    end

    logic               head_load;
    logic               head_clock;
    logic [ENTRY_W-1:0] head_value;

    assign head_load = !occupied[lane] || pop[lane];

    shr_clock_gate head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_value <= several[lane] ? ring[lane][ring_read[lane]] : entry[lane];
    end

    assign head[lane] = head_value;
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        ring_write[lane] <= '0;
        ring_read[lane] <= '0;
        count[lane] <= '0;
        occupied[lane] <= 1'b0;
        almost_full[lane] <= 1'b0;
      end else begin
        if (to_ring[lane]) begin
          ring_write[lane] <= (ring_write[lane] == 3'(RING_DEPTH - 1)) ? '0 : ring_write[lane] + 1'b1;
        end
        if (pop[lane] && several[lane]) begin
          ring_read[lane] <= (ring_read[lane] == 3'(RING_DEPTH - 1)) ? '0 : ring_read[lane] + 1'b1;
        end
        count[lane] <= count[lane] + COUNT_W'(enter[lane]) - COUNT_W'(pop[lane]);
        occupied[lane] <= (count[lane] + COUNT_W'(enter[lane]) - COUNT_W'(pop[lane])) != '0;
        almost_full[lane] <= count[lane] >= COUNT_W'(RAY_FIFO_DEPTH - RAY_FIFO_RESERVE);
      end
    end
  end

  // lanes after the last grant
  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '1;
    end else if (transfer) begin
      above_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
