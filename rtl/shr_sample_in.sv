module shr_sample_in
  import shr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      smp_valid,
  output logic                      smp_ready,
  input  logic [LANES*SAMPLE_W-1:0] smp_data,

  output logic                      group_valid,
  output logic [LANES*SAMPLE_W-1:0] group_samples,
  input  logic                      group_pop,

  output logic                      group_landed,
  output logic [LANES*14-1:0]       landed_fields,
  output logic [LANES*14-1:0]       queued_fields
);

  logic [LANES*SAMPLE_W-1:0] entry [2];
  logic                      write_pointer;
  logic                      read_pointer;
  logic [LANES-1:0]          field_pointer;
  logic [1:0]                count;
  logic [1:0]                count_next;
  logic                      accept;
  logic                      smp_open;

  // the synchronized reset clears the ready register only at the end of its
  // first cycle, so the reset also closes the port, which takes nothing then
  assign smp_ready = smp_open & ~reset;
  assign accept = smp_valid & smp_ready;
  assign count_next = count + 2'(accept) - 2'(group_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      smp_open <= 1'b0;
      group_landed <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ group_pop;
      smp_open <= count_next != 2'd2;
      group_landed <= accept;
    end
  end

  // copies of the read pointer, one per lane, for the fields the feeder works on
  // keep stops synthesis from merging them back into one flop with a deep buffer tree.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pointer
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        field_pointer[lane] <= 1'b0;
      end else begin
        field_pointer[lane] <= field_pointer[lane] ^ group_pop;
      end
    end
  end

  // the free entry follows the port whenever the ready register is set, so smp_valid never reaches a data enable
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic                      load;
    logic                      clock;
    logic [LANES*SAMPLE_W-1:0] value;

    assign load = smp_open & (write_pointer == 1'(slot));

    shr_clock_gate gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      value <= smp_data;
    end

    assign entry[slot] = value;
  end

  assign group_valid = count != 2'd0;

  // head and fields, per lane
  // the landing copy of the fields is captured every cycle and has no read multiplexer in front of it.
  // when the head has just changed and a group landed with it, that group is the head, since smp_ready is low while two groups are held.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIRST = lane * SAMPLE_W;
    localparam int V_HIGH = FIRST + SMP_V_LSB + 7;
    localparam int U_HIGH = FIRST + SMP_U_LSB + 7;

    assign group_samples[FIRST +: SMP_V_LSB+7] = entry[read_pointer][FIRST +: SMP_V_LSB+7];
    assign group_samples[V_HIGH +: 6] = entry[field_pointer[lane]][V_HIGH +: 6];
    assign group_samples[FIRST+SMP_U_LSB +: 7] = entry[read_pointer][FIRST+SMP_U_LSB +: 7];
    assign group_samples[U_HIGH +: SAMPLE_W-SMP_U_LSB-7] = entry[field_pointer[lane]][U_HIGH +: SAMPLE_W-SMP_U_LSB-7];

    // cascade, u[12:7] and v[12:7]
    always_ff @(posedge clk) begin
      landed_fields[lane*14 +: 14] <= {smp_data[FIRST+SMP_CASCADE_LSB +: 2], smp_data[U_HIGH +: 6], smp_data[V_HIGH +: 6]};
    end

    assign queued_fields[lane*14 +: 14] = {entry[~field_pointer[lane]][FIRST+SMP_CASCADE_LSB +: 2],
                                           entry[~field_pointer[lane]][U_HIGH +: 6],
                                           entry[~field_pointer[lane]][V_HIGH +: 6]};
  end

endmodule
