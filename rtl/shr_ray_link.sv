module shr_ray_link
  import shr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // from the ray queue
  input  logic request_valid,
  input  logic [RAY_REQ_W-1:0] request_data,
  output logic request_ready,

  output logic ray_req_valid,
  input  logic ray_req_ready,
  output logic [RAY_REQ_W-1:0] ray_req_data,

  input  logic ray_ret_valid,
  input  logic [RAY_RET_W-1:0] ray_ret_data,

  // to the reorder buffer
  output logic return_valid,
  output logic [SLOT_W-1:0] return_slot,
  output logic [2:0] return_lane,
  output logic [7:0] return_visibility
);

  localparam int HOLDOFF_W = $clog2(RAY_HOLDOFF_CYCLES + 1);

  logic [HOLDOFF_W-1:0] holdoff_count;
  logic open;
  logic request_loaded;
  logic spare_valid;
  logic [RAY_REQ_W-1:0] spare_data;
  logic take;
  logic spare_clock;
  logic output_clock;
  logic advance;

  // hold-off after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff_count <= HOLDOFF_W'(RAY_HOLDOFF_CYCLES);
      open <= 1'b0;
    end else begin
      if (holdoff_count != '0) begin
        holdoff_count <= holdoff_count - 1'b1;
      end
      open <= holdoff_count <= HOLDOFF_W'(1);
    end
  end

  // request register and spare
  // ray_req_ready only picks whether the registers load, which keeps the
  // port one gate away from the enables. a request taken while the output
  // is held goes to the spare.
  assign request_ready = open & ~spare_valid;
  assign take = request_valid & request_ready;
  // the synchronized reset clears the valid register only at the end of its
  // first cycle, so the reset also closes the port, which offers nothing then
  assign ray_req_valid = request_loaded & ~reset;
  assign advance = ~request_loaded | ray_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_loaded <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (advance) begin
        request_loaded <= spare_valid | take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // ray_req_ready reaches the output gate enable through a single OR, which
  // leaves more slack ahead of the gate's early clock than a fanout to 64 hold multiplexers.
  shr_clock_gate output_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    ray_req_data <= spare_valid ? spare_data : request_data;
  end

  shr_clock_gate spare_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= request_data;
  end

  // return register, closed during the hold-off
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= ray_ret_valid & open;
    end
  end

  always_ff @(posedge clk) begin
    return_slot <= ray_ret_data[17:11];
    return_lane <= ray_ret_data[10:8];
    return_visibility <= ray_ret_data[7:0];
  end

endmodule
