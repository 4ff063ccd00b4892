module shr_collector
  import shr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic stall,
  input  logic scan_en,

  // tile results, valid and last taken from tile 0
  input  logic res_valid,
  input  logic res_last,
  input  logic [LANES-1:0] res_take,
  input  logic [LANES-1:0][11:0] res_visibility,
  input  logic [LANES-1:0][1:0] res_class,
  input  logic [LANES-1:0][15:0] res_blocker,
  input  logic [LANES-1:0][11:0] res_tag,
  input  logic [LANES-1:0][23:0] res_depth,
  input  logic [LANES-1:0][1:0] res_cascade,

  input  logic [3:0] ray_enable,

  // reorder buffer allocation
  input  logic [SLOT_W-1:0] allocate_slot,
  output logic allocate_valid,
  output logic [LANES-1:0][RETIRE_LANE_W-1:0] allocate_record,
  output logic [LANES-1:0] allocate_rayed,

  // ray queue push, request bits 53:0 per lane
  output logic [LANES-1:0] push_valid,
  output logic [SLOT_W-1:0] push_slot,
  output logic [LANES-1:0][53:0] push_payload
);

  logic complete;
  logic [LANES-1:0][11:0] lane_visibility;
  logic [LANES-1:0][1:0] lane_class;
  logic [LANES-1:0] lane_rayed;
  logic [LANES-1:0][15:0] lane_blocker;
  logic [LANES-1:0][11:0] lane_tag;
  logic [LANES-1:0][23:0] lane_depth;
  logic [LANES-1:0][1:0] lane_cascade;

  // group complete
  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= 1'b0;
    end else if (!stall) begin
      complete <= res_valid & res_last;
    end
  end

  // merge the lanes of each beat
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_load;
    logic lane_clock;
    logic [11:0] visibility;
    logic [1:0] class_code;
    logic rayed;
    logic [15:0] blocker;
    logic [11:0] tag;
    logic [23:0] depth;
    logic [1:0] cascade;

    assign lane_load = !stall && res_valid && res_take[lane];

    shr_clock_gate gate (
      .clk         (clk),
      .enable      (lane_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      visibility <= res_visibility[lane];
      class_code <= res_class[lane];
      rayed <= ray_enable[res_class[lane]];
      blocker <= res_blocker[lane];
      tag <= res_tag[lane];
      depth <= res_depth[lane];
      cascade <= res_cascade[lane];
    end

    assign lane_visibility[lane] = visibility;
    assign lane_class[lane] = class_code;
    assign lane_rayed[lane] = rayed;
    assign lane_blocker[lane] = blocker;
    assign lane_tag[lane] = tag;
    assign lane_depth[lane] = depth;
    assign lane_cascade[lane] = cascade;
  end

  // allocation and ray push
  assign allocate_valid = complete & ~stall;
  assign allocate_rayed = lane_rayed;
  assign push_valid = allocate_valid ? lane_rayed : '0;
  assign push_slot = allocate_slot;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      allocate_record[lane] = {lane_visibility[lane], lane_class[lane], lane_rayed[lane], 1'b0};
      push_payload[lane] = {lane_tag[lane], lane_cascade[lane], lane_depth[lane], lane_blocker[lane]};
    end
  end

endmodule
