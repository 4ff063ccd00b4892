module shr_retire_out
  import shr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // retired group from the reorder buffer
  input  logic group_valid,
  output logic group_ready,
  input  logic [RETIRE_W-1:0] group_data,

  output logic ret_valid,
  input  logic ret_ready,
  output logic [RETIRE_W-1:0] ret_data,

  output logic output_blocked
);

  logic spare_valid;
  logic group_loaded;
  logic [RETIRE_W-1:0] spare_data;
  logic advance;
  logic take;
  logic spare_clock;
  logic output_clock;

  assign group_ready = ~spare_valid;
  // the synchronized reset clears the valid register only at the end of its
  // first cycle, so the reset also closes the port, which offers nothing then
  assign ret_valid = group_loaded & ~reset;
  assign advance = ~group_loaded | ret_ready;
  assign take = group_valid & ~spare_valid;

  // valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      group_loaded <= 1'b0;
      spare_valid <= 1'b0;
      output_blocked <= 1'b0;
    end else begin
      if (advance) begin
        group_loaded <= spare_valid | take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
      output_blocked <= spare_valid & ~ret_ready;
    end
  end

  // data
  // ret_ready reaches the output gate enable through a single OR, which
  // leaves more slack ahead of the gate's early clock than a fanout to 128 hold multiplexers.
  shr_clock_gate output_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    ret_data <= spare_valid ? spare_data : group_data;
  end

  shr_clock_gate spare_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= group_data;
  end

endmodule
