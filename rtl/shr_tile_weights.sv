module shr_tile_weights #(
  parameter int FOOTPRINT = shr_pkg::FOOTPRINT,
  localparam int ROW_W = $clog2(256 * (FOOTPRINT - 1) + 1),
  localparam int LEADING_W = $clog2(256 * (FOOTPRINT - 1) * (FOOTPRINT - 1) + 1),
  localparam int BLOCKER_ROW_W = 16 + $clog2(FOOTPRINT)
) (
  input  logic                                    clk,
  input  logic [FOOTPRINT*FOOTPRINT*16-1:0]       taps,
  input  logic [FOOTPRINT*FOOTPRINT-1:0]          lit,
  input  logic [7:0]                              fraction_u,
  input  logic [8:0]                              first_weight_u,
  output logic [LEADING_W-1:0]                    leading_rows,
  output logic signed [ROW_W:0]                   edge_difference,
  output logic [FOOTPRINT-1:0][BLOCKER_ROW_W-1:0] blocker_rows,
  output logic [20:0]                             reciprocal,
  output logic [2:0]                              reciprocal_shift,
  output logic                                    blocked
);

  localparam int LAST = FOOTPRINT - 1;
  localparam int TAPS = FOOTPRINT * FOOTPRINT;
  localparam int COUNT_W = $clog2(TAPS + 1);

  // ceil(2^(20 + s) / n) with s = clog2(n), exact for every sum of n map depths
  function automatic logic [20:0] reciprocal_of(input int count);
    longint unsigned scale;
    if (count == 0)
      return '0;
    scale = longint'(1) << (20 + $clog2(count));
    return 21'((scale + longint'(count) - 1) / longint'(count));
  endfunction

  logic [LEADING_W-1:0]                    leading_rows_next;
  logic signed [ROW_W:0]                   edge_difference_next;
  logic [FOOTPRINT-1:0][BLOCKER_ROW_W-1:0] blocker_rows_next;
  logic [COUNT_W-1:0]                      blockers;
  logic [TAPS:0][20:0]                     reciprocal_table;
  logic [TAPS:0][2:0]                      shift_table;

  // edge tap weights of each row, and its lit inner taps at 256 each
  logic [FOOTPRINT-1:0][8:0] first_weight;
  logic [FOOTPRINT-1:0][7:0] last_weight;
  logic [FOOTPRINT-1:0][1:0] inner_lit;

  for (genvar b = 0; b < FOOTPRINT; b++) begin : row_weights
    assign first_weight[b] = lit[FOOTPRINT*b] ? first_weight_u : '0;
    assign last_weight[b] = lit[FOOTPRINT*b+LAST] ? fraction_u : '0;

    always_comb begin
      inner_lit[b] = '0;
      for (int a = 1; a < LAST; a++) begin
        inner_lit[b] += 2'(lit[FOOTPRINT*b+a]);
      end
    end
  end

  // the rows are folded to 256 sum(rows before the last) + fv (last - first),
  // so only the two sums below are formed, straight from the taps.
  logic [5:0]                     leading_inner_lit;
  logic [2*LAST:0][LEADING_W-1:0] leading_terms;
  logic [LEADING_W-1:0]           leading_sum;
  logic [LEADING_W-1:0]           leading_carry;

  always_comb begin
    leading_inner_lit = '0;
    for (int b = 0; b < LAST; b++) begin
      leading_inner_lit += 6'(inner_lit[b]);
    end
  end

  for (genvar b = 0; b < LAST; b++) begin : leading
    assign leading_terms[2*b] = LEADING_W'(first_weight[b]);
    assign leading_terms[2*b+1] = LEADING_W'(last_weight[b]);
  end

  assign leading_terms[2*LAST] = LEADING_W'({leading_inner_lit, 8'h00});

  shr_tile_compressor #(
    .ROWS  (2 * LAST + 1),
    .WIDTH (LEADING_W)
  ) leading_tree (
    .rows  (leading_terms),
    .sum   (leading_sum),
    .carry (leading_carry)
  );

  assign leading_rows_next = leading_sum + leading_carry;

  // last row less first row, the first negated by inversion
  logic [6:0][ROW_W:0] difference_terms;
  logic [ROW_W:0]      difference_sum;
  logic [ROW_W:0]      difference_carry;

  assign difference_terms[0] = (ROW_W+1)'(first_weight[LAST]);
  assign difference_terms[1] = (ROW_W+1)'(last_weight[LAST]);
  assign difference_terms[2] = (ROW_W+1)'({inner_lit[LAST], 8'h00});
  assign difference_terms[3] = ~(ROW_W+1)'(first_weight[0]);
  assign difference_terms[4] = ~(ROW_W+1)'(last_weight[0]);
  assign difference_terms[5] = ~(ROW_W+1)'({inner_lit[0], 8'h00});
  assign difference_terms[6] = (ROW_W+1)'(3);

  shr_tile_compressor #(
    .ROWS  (7),
    .WIDTH (ROW_W + 1)
  ) difference_tree (
    .rows  (difference_terms),
    .sum   (difference_sum),
    .carry (difference_carry)
  );

  assign edge_difference_next = difference_sum + difference_carry;

  // blocker depths and count
  for (genvar b = 0; b < FOOTPRINT; b++) begin : blocker_sums
    always_comb begin
      blocker_rows_next[b] = '0;
      for (int a = 0; a < FOOTPRINT; a++) begin
        blocker_rows_next[b] += lit[FOOTPRINT*b+a] ? '0 : BLOCKER_ROW_W'(taps[16*(FOOTPRINT*b+a) +: 16]);
      end
    end
  end

  always_comb begin
    blockers = '0;
    for (int i = 0; i < TAPS; i++) begin
      blockers += COUNT_W'(!lit[i]);
    end
  end

  for (genvar n = 0; n <= TAPS; n++) begin : table_entries
    assign reciprocal_table[n] = reciprocal_of(n);
    assign shift_table[n] = 3'($clog2(n));
  end

  always_ff @(posedge clk) begin
    leading_rows <= leading_rows_next;
    edge_difference <= edge_difference_next;
    blocker_rows <= blocker_rows_next;
    reciprocal <= reciprocal_table[blockers];
    reciprocal_shift <= shift_table[blockers];
    blocked <= |blockers;
  end

endmodule
