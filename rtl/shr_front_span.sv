module shr_front_span
  import shr_pkg::*;
(
  input  logic [5:0]                  halves,
  output logic [MAX_WINDOW_BASE/4:0]  start_from,
  output logic [MAX_WINDOW_BASE/4:0]  end_within
);

  localparam int HALF = (FOOTPRINT - 1) / 2;

  function automatic logic [4:0] clamp_texel(logic signed [6:0] index);
    if (index < 7'sd0) return 5'd0;
    if (index > 7'(MAP_SIZE - 1)) return 5'(MAP_SIZE - 1);
    return index[4:0];
  endfunction

  logic signed [6:0] origin;
  logic [4:0]        start;
  logic [4:0]        finish;

  // i0 - h, with i0 = floor((u - 128) / 256) and halves = u[12:7]
  assign origin = {2'b00, halves[5:1]} - {6'd0, ~halves[0]} - 7'(HALF);
  assign start = clamp_texel(origin);
  assign finish = clamp_texel(origin + 7'(FOOTPRINT - 1));

  for (genvar base = 0; base <= MAX_WINDOW_BASE / 4; base++) begin : g_base
    assign start_from[base] = start >= 5'(4 * base);
    assign end_within[base] = finish <= 5'(4 * base + WINDOW_SIZE - 1);
  end

endmodule
