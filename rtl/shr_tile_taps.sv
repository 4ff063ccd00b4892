module shr_tile_taps #(
  parameter int FOOTPRINT = shr_pkg::FOOTPRINT
) (
  input  logic                              clk,
  input  logic [shr_pkg::WINDOW_W-1:0]      window,
  input  logic [12:7]                       u,
  input  logic [12:7]                       v,
  output logic [FOOTPRINT*FOOTPRINT*16-1:0] taps
);

  localparam int HALF = (FOOTPRINT - 1) / 2;
  localparam int SIZE = shr_pkg::WINDOW_SIZE;

  // clamp to the map. The window is in map order, so a texel's place in it
  // is the low three bits of its map coordinates, whatever the window base.
  function automatic logic [2:0] window_index(
    input logic [12:7] coordinate,
    input int          offset
  );
    logic [7:0] position;
    logic [2:0] texel;
    position = 8'(coordinate[12:8]) + 8'(coordinate[7]) + 8'(offset - HALF - 1);
    if (position[7])
      texel = '0;
    else if (|position[6:5])
      texel = '1;
    else
      texel = position[2:0];
    return texel;
  endfunction

  logic [SIZE-1:0][SIZE*16-1:0]         window_rows;
  logic [FOOTPRINT-1:0][SIZE-1:0][15:0] footprint_rows;
  logic [FOOTPRINT-1:0][2:0]            row;
  logic [FOOTPRINT-1:0][2:0]            column;
  logic [FOOTPRINT*FOOTPRINT*16-1:0]    taps_next;

  assign window_rows = window;

  // selects are decoded to one-hot and the texels merged by AND-OR. The kit
  // has no multiplexer cell, and a binary select tree maps to about three
  // times the cells.

  // rows first
  for (genvar b = 0; b < FOOTPRINT; b++) begin : rows
    logic [SIZE-1:0] select;

    assign row[b] = window_index(v, b);
    assign select = SIZE'(1) << row[b];

    always_comb begin
      footprint_rows[b] = '0;
      for (int k = 0; k < SIZE; k++) begin
        footprint_rows[b] |= window_rows[k] & {SIZE*16{select[k]}};
      end
    end
  end

  // then columns
  for (genvar a = 0; a < FOOTPRINT; a++) begin : columns
    logic [SIZE-1:0] select;

    assign column[a] = window_index(u, a);
    assign select = SIZE'(1) << column[a];

    for (genvar b = 0; b < FOOTPRINT; b++) begin : taps_of_column
      always_comb begin
        taps_next[(FOOTPRINT*b+a)*16 +: 16] = '0;
        for (int k = 0; k < SIZE; k++) begin
          taps_next[(FOOTPRINT*b+a)*16 +: 16] |= footprint_rows[b][k] & {16{select[k]}};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    taps <= taps_next;
  end

endmodule
