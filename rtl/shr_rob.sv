module shr_rob
  import shr_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // allocation from the collector
  input  logic allocate_valid,
  output logic [SLOT_W-1:0] allocate_slot,
  input  logic [LANES-1:0][RETIRE_LANE_W-1:0] allocate_record,
  input  logic [LANES-1:0] allocate_rayed,

  // ray returns from the ray link
  input  logic return_valid,
  input  logic [SLOT_W-1:0] return_slot,
  input  logic [2:0] return_lane,
  input  logic [7:0] return_visibility,

  output logic stray_return,
  output logic almost_full,

  // retired groups to the retire output
  output logic retire_valid,
  input  logic retire_ready,
  output logic [RETIRE_W-1:0] retire_data
);

  localparam int RECORD_W = RETIRE_LANE_W - 1;
  localparam int RECORD_MEMORIES = LANES / 2;
  localparam int COUNT_W = SLOT_W + 1;

  logic [COUNT_W-1:0] tail;
  logic [COUNT_W-1:0] head;
  logic [COUNT_W-1:0] occupancy;
  logic [LANES-1:0] pending [SLOTS];

  logic hit;
  logic merge;
  logic [LANES-1:0] head_pending;
  logic head_ready;
  logic start_read;

  logic [RECORD_MEMORIES-1:0][63:0] record_write;
  logic [RECORD_MEMORIES-1:0][63:0] record_read;
  logic [63:0] visibility_mask;
  logic [63:0] visibility_read;

  assign allocate_slot = tail[SLOT_W-1:0];

  // return lookup
  assign hit = pending[return_slot][return_lane];
  assign merge = return_valid & hit;

  // retire read
  // the head is read only when its pending bits were clear before this
  // cycle's merge, so the read comes a cycle after the last return and
  // sees its visibility. the memory outputs hold the group until the retire
  // output takes it.
  assign head_pending = pending[head[SLOT_W-1:0]];
  assign head_ready = (tail != head) & (head_pending == '0);
  assign start_read = head_ready & (~retire_valid | retire_ready);

  // pointers and occupancy
  // the pointers carry a lap bit, which tells a full buffer from an empty one
  // and keeps start_read out of any adder.
  assign occupancy = tail - head;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      head <= '0;
      almost_full <= 1'b0;
      retire_valid <= 1'b0;
      stray_return <= 1'b0;
    end else begin
      if (allocate_valid) begin
        tail <= tail + 1'b1;
      end
      if (start_read) begin
        head <= head + 1'b1;
      end
      almost_full <= occupancy >= COUNT_W'(SLOTS - ROB_RESERVE);
      retire_valid <= start_read | (retire_valid & ~retire_ready);
      stray_return <= return_valid & ~hit;
    end
  end

  // pending mask
  // a stray return can name the slot being allocated, so the allocation is
  // written after the clear and wins.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        pending[slot] <= '0;
      end
    end else begin
      if (return_valid) begin
        pending[return_slot][return_lane] <= 1'b0;
      end
      if (allocate_valid) begin
        pending[tail[SLOT_W-1:0]] <= allocate_rayed;
      end
    end
  end

  // record memories, two lanes per word
  for (genvar memory = 0; memory < RECORD_MEMORIES; memory++) begin : g_record
    assign record_write[memory] = {
      {32-RECORD_W{1'b0}}, allocate_record[2*memory+1][RETIRE_LANE_W-1:1],
      {32-RECORD_W{1'b0}}, allocate_record[2*memory][RETIRE_LANE_W-1:1]
    };

    shr_regfile_128x64 u_record (
      .clk           (clk),
      .write_enable  (allocate_valid),
      .write_address (tail[SLOT_W-1:0]),
      .write_data    (record_write[memory]),
      .write_mask    ({64{1'b1}}),
      .read_enable   (start_read),
      .read_address  (head[SLOT_W-1:0]),
      .read_data     (record_read[memory])
    );
  end

  // ray visibilities, one byte per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_mask
    assign visibility_mask[8*lane +: 8] = {8{return_lane == 3'(lane)}};
  end

  shr_regfile_128x64 u_visibility (
    .clk           (clk),
    .write_enable  (merge),
    .write_address (return_slot),
    .write_data    ({LANES{return_visibility}}),
    .write_mask    (visibility_mask),
    .read_enable   (start_read),
    .read_address  (head[SLOT_W-1:0]),
    .read_data     (visibility_read)
  );

  // retire lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [RECORD_W-1:0] record;
    logic [7:0] ray;

    assign record = record_read[lane/2][32*(lane%2) +: RECORD_W];
    assign ray = visibility_read[8*lane +: 8];
    assign retire_data[RETIRE_LANE_W*lane +: RETIRE_LANE_W] = {
      record[0] ? {ray, ray[7:4]} : record[RECORD_W-1:3],
      record[2:1],
      record[0],
      1'b0
    };
  end

endmodule
