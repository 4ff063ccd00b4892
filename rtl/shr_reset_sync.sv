module shr_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset
);

  logic first;

  always_ff @(posedge clk) begin
    first <= ~raw_reset_n;
    reset <= first;
  end

endmodule
