module shr_map_buffer
  import shr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      stall,
  input  logic                      scan_en,

  input  logic                      beat_valid,
  input  logic                      beat_last,
  input  logic [LANES-1:0]          beat_take,
  input  logic [1:0]                beat_cascade,
  input  logic                      beat_buffer,
  input  logic [MAP_BANKS-1:0][5:0] beat_address,
  input  logic [LANES*SAMPLE_W-1:0] beat_samples,

  input  logic                      write_valid,
  input  logic                      write_buffer,
  input  logic [1:0]                write_bank,
  input  logic [5:0]                write_word,
  input  logic [FILL_W-1:0]         write_data,
  output logic                      write_done,

  output logic                      read_valid,
  output logic                      read_last,
  output logic [LANES-1:0]          read_take,
  output logic [1:0]                read_cascade,
  output logic [LANES*SAMPLE_W-1:0] read_samples,
  output logic [WINDOW_W-1:0]       read_window
);

  logic                                read_clock;
  logic                                read_buffer;
  logic [MAP_BANKS-1:0][5:0]           read_address;

  logic [1:0]                          buffer_read;
  logic [1:0]                          buffer_busy;
  logic [MAP_BANKS-1:0][5:0]           present_address;
  logic [1:0][MAP_BANKS-1:0][FILL_W-1:0] bank_data;
  logic [MAP_BANKS-1:0]                bank_buffer;
  logic [FILL_W-1:0]                   front_data [MAP_BANKS];

  // read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (~stall) begin
      read_valid <= beat_valid;
    end
  end

  shr_clock_gate read_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_last <= beat_last;
    read_take <= beat_take;
    read_cascade <= beat_cascade;
    read_buffer <= beat_buffer;
    read_address <= beat_address;
    read_samples <= beat_samples;
  end

  // one copy of the buffer select for each bank pair, placed between its
  // macros; keep stops synthesis from merging the copies into one register
  // with 1,024 loads.
  (* keep *) always_ff @(posedge read_clock) begin
    bank_buffer <= {MAP_BANKS{beat_buffer}};
  end

  // macro access
  // a stalled cycle reads the held beat again, because rd_out is undefined after an idle or write cycle.
  // a fill write waits while the feeder beat is of its buffer, stalled or not, since that beat has not been read yet.
  assign present_address = stall ? read_address : beat_address;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic beat_here;
    logic stage_here;

    assign beat_here = beat_valid & (beat_buffer == 1'(buffer));
    assign stage_here = read_valid & (read_buffer == 1'(buffer));
    assign buffer_read[buffer] = stall ? stage_here : beat_here;
    assign buffer_busy[buffer] = beat_here | (stall & stage_here);

    for (genvar bank = 0; bank < MAP_BANKS; bank++) begin : g_bank
      logic bank_write;

      assign bank_write = write_done & (write_buffer == 1'(buffer)) & (write_bank == 2'(bank));

      shr_sram_64x256 sram (
        .clk          (clk),
        .chip_enable  (buffer_read[buffer] | bank_write),
        .write_enable (bank_write),
        .address      (bank_write ? write_word : present_address[bank]),
        .write_data   (write_data),
        .read_data    (bank_data[buffer][bank])
      );
    end
  end

  assign write_done = write_valid & ~buffer_busy[write_buffer];

  // window assembly
  // The window is in map order: texel (x, y) of the map stands at place
  // (x mod 8, y mod 8), which lies in bank {y[2], x[2]} at word place
  // (x mod 4, y mod 4). The assembly is wiring alone, so each bank word
  // stays under its own tile column, and a tile finds a texel at the low
  // three bits of its map coordinates.
  for (genvar bank = 0; bank < MAP_BANKS; bank++) begin : g_front
    assign front_data[bank] = bank_buffer[bank] ? bank_data[1][bank] : bank_data[0][bank];
  end

  for (genvar row = 0; row < WINDOW_SIZE; row++) begin : g_row
    for (genvar column = 0; column < WINDOW_SIZE; column++) begin : g_column
      assign read_window[16*(WINDOW_SIZE*row+column) +: 16] = front_data[2*(row/4)+column/4][16*(4*(row%4)+column%4) +: 16];
    end
  end

endmodule
