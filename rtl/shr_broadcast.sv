module shr_broadcast
  import shr_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             stall,
  input  logic                             scan_en,

  input  logic                             read_valid,
  input  logic                             read_last,
  input  logic [LANES-1:0]                 read_take,
  input  logic [1:0]                       read_cascade,
  input  logic [LANES*SAMPLE_W-1:0]        read_samples,
  input  logic [WINDOW_W-1:0]              read_window,

  input  logic [15:0]                      bias0,
  input  logic [15:0]                      bias1,
  input  logic [15:0]                      bias2,
  input  logic [15:0]                      bias3,
  input  logic [11:0]                      lit_threshold,
  input  logic [11:0]                      shadow_threshold,
  input  logic [15:0]                      ambiguous_threshold,

  output logic [LANES-1:0]                 bc_valid,
  output logic [LANES-1:0]                 bc_last,
  output logic [LANES-1:0][WINDOW_W-1:0]   bc_window,
  output logic [LANES-1:0][15:0]           bc_bias,
  output logic [LANES-1:0][11:0]           bc_lit_threshold,
  output logic [LANES-1:0][11:0]           bc_shadow_threshold,
  output logic [LANES-1:0][15:0]           bc_ambiguous_threshold,
  output logic [LANES-1:0]                 smp_take,
  output logic [LANES-1:0][SAMPLE_W-1:0]   smp_data
);

  localparam int TILES_PER_COPY = LANES / COPIES;

  logic [15:0] bias;

  always_comb begin
    case (read_cascade)
      2'd0: bias = bias0;
      2'd1: bias = bias1;
      2'd2: bias = bias2;
      default: bias = bias3;
    endcase
  end

  // shared fields, one copy per group of tiles
  // One copy serves all eight tiles: each bit of the map-order window runs
  // once along the spine from its bank pair, where two copies would double
  // the east-west wires that the spine must carry.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic                valid;
    logic                last;
    logic [WINDOW_W-1:0] window;
    logic [15:0]         copy_bias;
    logic [11:0]         copy_lit_threshold;
    logic [11:0]         copy_shadow_threshold;
    logic [15:0]         copy_ambiguous_threshold;
    logic                copy_clock;

    // keep marks the copies, which synthesis would otherwise merge into one register
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else if (~stall) begin
        valid <= read_valid;
      end
    end

    shr_clock_gate copy_gate (
      .clk         (clk),
      .enable      (~stall),
      .test_enable (scan_en),
      .gated_clk   (copy_clock)
    );

    (* keep *) always_ff @(posedge copy_clock) begin
      last <= read_last;
      window <= read_window;
      copy_bias <= bias;
      copy_lit_threshold <= lit_threshold;
      copy_shadow_threshold <= shadow_threshold;
      copy_ambiguous_threshold <= ambiguous_threshold;
    end

    for (genvar tile = copy * TILES_PER_COPY; tile < (copy + 1) * TILES_PER_COPY; tile++) begin : g_tile
      assign bc_valid[tile] = valid;
      assign bc_last[tile] = last;
      assign bc_window[tile] = window;
      assign bc_bias[tile] = copy_bias;
      assign bc_lit_threshold[tile] = copy_lit_threshold;
      assign bc_shadow_threshold[tile] = copy_shadow_threshold;
      assign bc_ambiguous_threshold[tile] = copy_ambiguous_threshold;
    end
  end

  // lane fields, one register per tile
  for (genvar tile = 0; tile < LANES; tile++) begin : g_lane
    logic                lane_clock;
    logic                take;
    logic [SAMPLE_W-1:0] sample;

    shr_clock_gate lane_gate (
      .clk         (clk),
      .enable      (~stall),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      take <= read_take[tile];
      sample <= read_samples[tile*SAMPLE_W +: SAMPLE_W];
    end

    assign smp_take[tile] = take;
    assign smp_data[tile] = sample;
  end

endmodule
