module shr_fill
  import shr_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [FILL_W-1:0] fill_data,

  input  logic              screen_tile_done,
  output logic              front_buffer,
  output logic              front_valid,

  output logic              write_valid,
  output logic              write_buffer,
  output logic [1:0]        write_bank,
  output logic [5:0]        write_word,
  output logic [FILL_W-1:0] write_data,
  input  logic              write_done
);

  localparam int DEPTH = 4;

  logic [FILL_W-1:0] entry [DEPTH];
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        count;
  logic [2:0]        count_next;
  logic              accept;
  logic              load;
  logic              write_clock;

  logic [7:0]        beat_count;
  logic [1:0]        buffer_valid;
  logic              complete;
  logic              front_kept;
  logic              back_ready;
  logic              swap;
  logic              fill_open;

  // beat queue
  // the synchronized reset clears the ready register only at the end of its
  // first cycle, so the reset also closes the port, which takes nothing then
  assign fill_ready = fill_open & ~reset;
  assign accept = fill_valid & fill_ready;
  assign load = (count != 3'd0) & ~buffer_valid[~front_buffer] & (~write_valid | write_done);
  assign count_next = count + 3'(accept) - 3'(load);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill_open <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer + 2'(accept);
      read_pointer <= read_pointer + 2'(load);
      fill_open <= count_next != 3'(DEPTH);
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic              entry_load;
    logic              entry_clock;
    logic [FILL_W-1:0] value;

    assign entry_load = fill_open & (write_pointer == 2'(slot));

    shr_clock_gate gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= fill_data;
    end

    assign entry[slot] = value;
  end

  // write register, one block per beat
  // beat n is block (row n[5:3], column n[2:0]) of cascade n[7:6]
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      beat_count <= 8'd0;
    end else begin
      if (load) write_valid <= 1'b1;
      else if (write_done) write_valid <= 1'b0;
      if (load) beat_count <= beat_count + 8'd1;
    end
  end

  shr_clock_gate write_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_buffer <= ~front_buffer;
    write_bank <= {beat_count[3], beat_count[0]};
    write_word <= {beat_count[7:4], beat_count[2:1]};
    write_data <= entry[read_pointer];
  end

  // buffer valid bits and swap
  // the map is marked valid as its last beat enters the write register, one edge before that write lands.
  // the write cannot be held back, as no beat of a buffer being filled can be in the read stage.
  assign complete = load & (beat_count == 8'(FILL_BEATS - 1));
  assign front_kept = buffer_valid[front_buffer] & ~screen_tile_done;
  assign back_ready = buffer_valid[~front_buffer] | complete;
  assign swap = ~front_kept & back_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 2'b00;
      front_buffer <= 1'b0;
      front_valid <= 1'b0;
    end else begin
      buffer_valid[front_buffer] <= front_kept;
      buffer_valid[~front_buffer] <= back_ready;
      front_buffer <= front_buffer ^ swap;
      front_valid <= front_kept | swap;
    end
  end

endmodule
