`timescale 1ps / 1ps

module shr_xcheck_tb;
  localparam integer CLK_PERIOD = 943;
  localparam integer CFG_PERIOD = 4000;
  localparam integer CFG_PHASE = 1313;
  localparam integer RESET_CYCLES = 10;
  localparam integer CFG_RESET_CYCLES = 4;
  localparam integer CLK_CHECK_FROM = 5;
  localparam integer CFG_CHECK_FROM = 5;
  localparam integer GROUPS = 24;
  localparam integer FILL_BEATS = 256;
  localparam integer RAY_LATENCY = 60;
  localparam integer TIMEOUT_CYCLES = 4000;

  reg          clk = 1'b0;
  reg          cfg_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          cfg_rst_n = 1'b0;
  reg          smp_valid = 1'b0;
  reg  [767:0] smp_data = 768'h0;
  reg          fill_valid = 1'b0;
  reg  [255:0] fill_data = 256'h0;
  reg          ray_req_ready = 1'b0;
  reg          ray_ret_valid = 1'b0;
  reg  [17:0]  ray_ret_data = 18'h0;
  reg          ret_ready = 1'b0;
  reg          cfg_req = 1'b0;
  reg          cfg_we = 1'b0;
  reg  [7:0]   cfg_addr = 8'h0;
  reg  [31:0]  cfg_wdata = 32'h0;
  wire [175:0] scan_out;
  wire         smp_ready;
  wire         fill_ready;
  wire         ray_req_valid;
  wire [63:0]  ray_req_data;
  wire         ret_valid;
  wire [127:0] ret_data;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;

  // a deliberately floating input, to see the check fail
  wire ret_ready_pin;
`ifndef XCHECK_FLOAT_RET_READY
  assign ret_ready_pin = ret_ready;
`endif

  shr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .scan_in       (176'h0),
    .scan_out      (scan_out),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .ray_req_valid (ray_req_valid),
    .ray_req_ready (ray_req_ready),
    .ray_req_data  (ray_req_data),
    .ray_ret_valid (ray_ret_valid),
    .ray_ret_data  (ray_ret_data),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready_pin),
    .ret_data      (ret_data),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  integer cycle = 0;
  integer cfg_cycle = 0;
  integer errors = 0;
  integer fill_count = 0;
  integer sent = 0;
  integer retired = 0;
  integer rays_out = 0;
  reg traffic = 1'b0;
  reg [31:0] lfsr = 32'h1ACE_B00C;
  reg          return_valid [0:255];
  reg  [17:0]  return_data [0:255];
  integer k;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(CFG_PHASE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  function [31:0] next_random(input [31:0] value);
    next_random = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task report(input [8*16-1:0] name, input value);
    begin
      errors = errors + 1;
      if (errors <= 10)
        $display("BENCH FAIL %0s is %b at %0t", name, value, $time);
    end
  endtask

  // control outputs must be known once reset has acted
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > CLK_CHECK_FROM) begin
      if (smp_ready !== 1'b0 && smp_ready !== 1'b1)
        report("smp_ready", smp_ready);
      if (fill_ready !== 1'b0 && fill_ready !== 1'b1)
        report("fill_ready", fill_ready);
      if (ray_req_valid !== 1'b0 && ray_req_valid !== 1'b1)
        report("ray_req_valid", ray_req_valid);
      if (ret_valid !== 1'b0 && ret_valid !== 1'b1)
        report("ret_valid", ret_valid);
    end
  end

  always @(posedge cfg_clk) begin
    cfg_cycle = cfg_cycle + 1;
    if (cfg_cycle > CFG_CHECK_FROM && cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
      report("cfg_ack", cfg_ack);
  end

  // transfers seen at the rising edge, answered on the falling edge
  reg fill_taken, smp_taken, req_taken, ret_taken;
  always @(posedge clk) begin
    fill_taken <= fill_valid && fill_ready === 1'b1;
    smp_taken <= smp_valid && smp_ready === 1'b1;
    req_taken <= ray_req_valid === 1'b1 && ray_req_ready;
    ret_taken <= ret_valid === 1'b1 && ret_ready;
    if (ray_req_valid === 1'b1 && ray_req_ready) begin
      k = (cycle + RAY_LATENCY) % 256;
      while (return_valid[k])
        k = (k + 1) % 256;
      return_valid[k] <= 1'b1;
      return_data[k] <= {ray_req_data[63:54], ray_req_data[49:42]};
    end
  end

  always @(negedge clk) begin
    if (fill_taken)
      fill_count = fill_count + 1;
    if (smp_taken)
      sent = sent + 1;
    if (req_taken)
      rays_out = rays_out + 1;
    if (ret_taken)
      retired = retired + 1;

    lfsr = next_random(lfsr);
    fill_valid <= traffic && fill_count < FILL_BEATS && (fill_valid && !fill_taken || lfsr[3:0] != 4'h0);
    if (!fill_valid || fill_taken)
      fill_data <= {8{lfsr}};
    smp_valid <= traffic && sent < GROUPS && (smp_valid && !smp_taken || lfsr[7:5] != 3'h0);
    if (!smp_valid || smp_taken)
      smp_data <= {24{next_random(lfsr ^ 32'h5A5A_0000)}};
    ret_ready <= lfsr[9:8] != 2'h0;
    ray_req_ready <= lfsr[11:10] != 2'h0;

    k = (cycle + 1) % 256;
    ray_ret_valid <= return_valid[k];
    ray_ret_data <= return_data[k];
    if (return_valid[k])
      rays_out = rays_out - 1;
    return_valid[k] <= 1'b0;
  end

  task cfg_access(input we, input [7:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge cfg_clk);
      cfg_we = we;
      cfg_addr = address;
      cfg_wdata = data;
      cfg_req = 1'b1;
      waited = 0;
      while (cfg_ack !== 1'b1 && waited < 64) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      waited = 0;
      while (cfg_ack !== 1'b0 && waited < 64) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
      if (waited >= 64) begin
        errors = errors + 1;
        $display("BENCH FAIL register access to %h did not complete", address);
      end
    end
  endtask

  initial begin
    for (k = 0; k < 256; k = k + 1)
      return_valid[k] = 1'b0;
    repeat (CFG_RESET_CYCLES)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;

    cfg_access(1'b1, 8'h05, 32'h0040_0E00);
    cfg_access(1'b1, 8'h07, 32'h0000_0006);
    cfg_access(1'b0, 8'h00, 32'h0);
    @(negedge clk);
    traffic = 1'b1;

    while ((retired < GROUPS || rays_out != 0) && cycle < TIMEOUT_CYCLES)
      @(negedge clk);
    repeat (50)
      @(negedge clk);
    if (retired < GROUPS) begin
      errors = errors + 1;
      $display("BENCH FAIL %0d of %0d groups retired", retired, GROUPS);
    end
    $display("bench: %0d fill beats, %0d groups sent, %0d retired, %0d clk cycles", fill_count, sent, retired, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end
endmodule
