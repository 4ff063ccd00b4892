module shr_collector
  import shr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic stall,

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
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!stall && res_valid && res_take[lane]) begin
        lane_visibility[lane] <= res_visibility[lane];
        lane_class[lane] <= res_class[lane];
        lane_rayed[lane] <= ray_enable[res_class[lane]];
        lane_blocker[lane] <= res_blocker[lane];
        lane_tag[lane] <= res_tag[lane];
        lane_depth[lane] <= res_depth[lane];
        lane_cascade[lane] <= res_cascade[lane];
      end
    end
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
