module shr_tile_tb #(
  parameter int FOOTPRINT = 4
);
  localparam int MAX_VECTORS = 8192;
  localparam int REGISTERS = 7;
  localparam int INITIAL_RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 40;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          stall = 1'b0;
  logic          bc_valid = 1'b0;
  logic          bc_last = 1'b0;
  logic [1023:0] bc_window = '0;
  logic [15:0]   bc_bias = '0;
  logic [11:0]   bc_lit_threshold = '0;
  logic [11:0]   bc_shadow_threshold = '0;
  logic [15:0]   bc_ambiguous_threshold = '0;
  logic          smp_take = 1'b0;
  logic [95:0]   smp_data = '0;
  logic          res_valid;
  logic          res_last;
  logic          res_take;
  logic [11:0]   res_visibility;
  logic [1:0]    res_class;
  logic [15:0]   res_blocker;
  logic [11:0]   res_tag;
  logic [23:0]   res_depth;
  logic [1:0]    res_cascade;
  logic [15:0]   scan_out;

  shr_tile #(
    .FOOTPRINT (FOOTPRINT)
  ) dut (
    .clk                    (clk),
    .rst                    (rst),
    .stall                  (stall),
    .bc_valid               (bc_valid),
    .bc_last                (bc_last),
    .bc_window              (bc_window),
    .bc_bias                (bc_bias),
    .bc_lit_threshold       (bc_lit_threshold),
    .bc_shadow_threshold    (bc_shadow_threshold),
    .bc_ambiguous_threshold (bc_ambiguous_threshold),
    .smp_take               (smp_take),
    .smp_data               (smp_data),
    .res_valid              (res_valid),
    .res_last               (res_last),
    .res_take               (res_take),
    .res_visibility         (res_visibility),
    .res_class              (res_class),
    .res_blocker            (res_blocker),
    .res_tag                (res_tag),
    .res_depth              (res_depth),
    .res_cascade            (res_cascade),
    .scan_en                (1'b0),
    .scan_in                (16'h0000),
    .scan_out               (scan_out)
  );

  // vectors
  // tile_in bits 65:56 hold the window base, which the model uses to check that
  // the footprint fits the window. The tile has no base port (the window is in
  // map order), so the bench does not drive them.
  logic [31:0]   meta [0:1];
  logic [167:0]  tile_in [0:MAX_VECTORS-1];
  logic [1023:0] window_mem [0:MAX_VECTORS-1];
  logic [31:0]   tile_out [0:MAX_VECTORS-1];
  int vectors;
  logic seen [0:MAX_VECTORS-1];

  // expected contents of the input register and the six stages, result register last
  logic model_valid [0:REGISTERS-1];
  logic model_valid_before [0:REGISTERS-1];
  logic model_last [0:REGISTERS-1];
  logic model_take [0:REGISTERS-1];
  int   model_vector [0:REGISTERS-1];

  // what the pins carry, and the pin values for the next falling edge
  int   pin_vector = -1;
  logic rst_next = 1'b1;
  logic stall_next = 1'b0;
  logic valid_next = 1'b0;
  logic last_next = 1'b0;
  logic take_next = 1'b0;
  int   vector_next = -1;
  logic [95:0] junk_next = '0;

  int retry [0:63];
  int retry_count = 0;
  logic finishing = 1'b0;
  int cycle = 0;
  int next_vector = 0;
  int checked = 0;
  int reset_left = INITIAL_RESET_CYCLES;
  int stall_left = 0;
  int resets = 0;
  int stalls = 0;
  int error_count = 0;
  logic [63:0] rng_state;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  string case_dir;
  int seed;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s (edge %0d)", message, cycle);
    if (error_count >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic logic chance(input int percent);
    return rand32() % 100 < 32'(percent);
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    /* verilator lint_off ZERODLY */
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  always @(negedge clk) begin
    rst <= rst_next;
    stall <= stall_next;
    bc_valid <= valid_next;
    bc_last <= last_next;
    smp_take <= take_next;
    pin_vector <= vector_next;
    if (vector_next >= 0) begin
      smp_data <= tile_in[vector_next][161:66];
      bc_bias <= tile_in[vector_next][55:40];
      bc_lit_threshold <= tile_in[vector_next][39:28];
      bc_shadow_threshold <= tile_in[vector_next][27:16];
      bc_ambiguous_threshold <= tile_in[vector_next][15:0];
      bc_window <= window_mem[vector_next];
    end else
      smp_data <= junk_next;
  end

  task automatic check_result();
    int v;
    if (res_valid !== model_valid[REGISTERS-1]) begin
      fail($sformatf("res_valid %b, expected %b", res_valid, model_valid[REGISTERS-1]));
      return;
    end
    if (!res_valid)
      return;
    if (res_last !== model_last[REGISTERS-1] || res_take !== model_take[REGISTERS-1])
      fail($sformatf("res_last %b res_take %b, expected %b %b", res_last, res_take,
                     model_last[REGISTERS-1], model_take[REGISTERS-1]));
    if (!model_take[REGISTERS-1])
      return;
    v = model_vector[REGISTERS-1];
    if ({res_visibility, res_class, res_blocker} !== tile_out[v][29:0])
      fail($sformatf("vector %0d: visibility %h class %0d blocker %h, expected %h %0d %h", v,
                     res_visibility, res_class, res_blocker, tile_out[v][29:18], tile_out[v][17:16], tile_out[v][15:0]));
    if ({res_cascade, res_depth, res_tag} !== {tile_in[v][161:160], tile_in[v][133:110], tile_in[v][77:66]})
      fail($sformatf("vector %0d: carried fields %h %h %h wrong", v, res_cascade, res_depth, res_tag));
    if (!seen[v])
      checked++;
    seen[v] = 1'b1;
  endtask

  always @(posedge clk) begin : environment
    logic loaded;
    cycle++;
    check_result();

    // model of the tile registers
    loaded = !rst && !stall;
    for (int k = 0; k < REGISTERS; k++)
      model_valid_before[k] = model_valid[k];
    if (rst)
      for (int k = 0; k < REGISTERS; k++)
        model_valid[k] = 1'b0;
    else if (!stall) begin
      for (int k = REGISTERS - 1; k > 0; k--) begin
        model_valid[k] = model_valid[k-1];
        model_last[k] = model_last[k-1];
        model_take[k] = model_take[k-1];
        model_vector[k] = model_vector[k-1];
      end
      model_valid[0] = bc_valid;
      model_last[0] = bc_last;
      model_take[0] = bc_valid && smp_take;
      model_vector[0] = pin_vector;
    end

    // vectors cut off by a reset are offered again, the result register has already been checked
    if (rst) begin
      if (pin_vector >= 0 && smp_take)
        retry[retry_count++] = pin_vector;
      for (int k = 0; k < REGISTERS - 1; k++)
        if (model_vector[k] >= 0 && model_take[k] && model_valid_before[k])
          retry[retry_count++] = model_vector[k];
    end

    // reset pulses and stalls
    if (reset_left > 0)
      reset_left--;
    else if (cycle > 20 && !finishing && chance(1)) begin
      reset_left = 1 + int'(rand32() % 3);
      resets++;
    end
    rst_next = reset_left > 0;
    if (stall_left > 0)
      stall_left--;
    else if (chance(6)) begin
      stall_left = 1 + int'(rand32() % 12);
      stalls++;
    end
    stall_next = stall_left > 0 || chance(8);

    // next beat, held on the pins until the tile input register takes it
    if (loaded || rst) begin
      if (retry_count > 0 && (chance(70) || retry_count > 48)) begin
        valid_next = 1'b1;
        take_next = 1'b1;
        vector_next = retry[--retry_count];
      end else if (next_vector < vectors && chance(70)) begin
        valid_next = 1'b1;
        take_next = 1'b1;
        vector_next = next_vector;
        next_vector++;
      end else begin
        valid_next = chance(50);
        take_next = !valid_next && chance(50);
        vector_next = -1;
        junk_next = {rand32(), rand32(), rand32()};
      end
      last_next = chance(50);
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = {32'(seed), 32'h2545_F491} | 64'h1;
    for (int v = 0; v < MAX_VECTORS; v++)
      seen[v] = 1'b0;
    for (int k = 0; k < REGISTERS; k++) begin
      model_valid[k] = 1'b0;
      model_last[k] = 1'b0;
      model_take[k] = 1'b0;
      model_vector[k] = -1;
    end
    path = $sformatf("%s/tile_f%0d/", case_dir, FOOTPRINT);
    begin
      int handle;
      handle = $fopen({path, "tile_out.hex"}, "r");
      if (handle == 0) begin
        fail($sformatf("case %s missing", path));
        $finish;
      end
      $fclose(handle);
    end
    $readmemh({path, "meta.hex"}, meta);
    vectors = int'(meta[1]);
    if (int'(meta[0]) != FOOTPRINT || vectors < 1 || vectors > MAX_VECTORS) begin
      fail($sformatf("case %s is for FOOTPRINT %0d with %0d vectors", path, meta[0], vectors));
      $finish;
    end
    $readmemh({path, "tile_in.hex"}, tile_in);
    $readmemh({path, "window.hex"}, window_mem);
    $readmemh({path, "tile_out.hex"}, tile_out);
    $display("bench: shr_tile FOOTPRINT %0d, %0d vectors", FOOTPRINT, vectors);

    while (checked < vectors && cycle < 40 * vectors + 1000) begin
      @(negedge clk);
      finishing = next_vector == vectors;
    end
    repeat (DRAIN_CYCLES)
      @(negedge clk);
    if (checked < vectors)
      fail($sformatf("%0d of %0d vectors checked", checked, vectors));
    $display("bench: %0d vectors checked, %0d stalls, %0d reset pulses", checked, stalls, resets);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end
endmodule
