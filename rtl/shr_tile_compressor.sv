module shr_tile_compressor #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  wire [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : levels
    localparam int COUNT = rows_after(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : adders
      wire [WIDTH-1:0] a = level_rows[l][3*g];
      wire [WIDTH-1:0] b = level_rows[l][3*g+1];
      wire [WIDTH-1:0] c = level_rows[l][3*g+2];
      wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

      assign level_rows[l+1][2*g] = a ^ b ^ c;
      assign level_rows[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : passed
      assign level_rows[l+1][r-GROUPS] = level_rows[l][r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : unused
      assign level_rows[l+1][r] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];

  if (rows_after(LEVELS) > 1) begin : two_rows
    assign carry = level_rows[LEVELS][1];
  end else begin : one_row
    assign carry = '0;
  end

endmodule
