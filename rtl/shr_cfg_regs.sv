module shr_cfg_regs
  import shr_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // from the cfg_clk side, request and port reset synchronized into clk
  input  logic request,
  input  logic port_reset,
  input  logic write,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic acknowledge,
  output logic [31:0] read_data,

  input  logic stray_return,

  output logic [3:0][15:0] bias,
  output logic [11:0] lit_threshold,
  output logic [11:0] shadow_threshold,
  output logic [15:0] ambiguous_threshold,
  output logic [3:0] ray_enable,

  input  logic scan_en
);

  logic access;
  logic clear_stray;
  logic stray_seen;
  logic [31:0] register_value;
  logic store;
  logic threshold_load;
  logic threshold_clock;
  logic ambiguous_load;
  logic ambiguous_clock;
  logic read_clock;

  assign access = request & ~acknowledge & ~reset & ~port_reset;
  assign store = access & write;
  assign clear_stray = store & (address == REG_STATUS) & write_data[0];

  // a core reset leaves acknowledge alone and only blocks new accesses, so a
  // handshake never loses its acknowledge half way. the cfg_clk side masks
  // cfg_ack with its own copy of the core reset instead.
  always_ff @(posedge clk) begin
    if (port_reset || !request) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end
  end

  // small registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ray_enable <= RAY_ENABLE_RESET;
      stray_seen <= 1'b0;
    end else begin
      if (store && (address == REG_RAY_ENABLE)) begin
        ray_enable <= write_data[3:0];
      end
      stray_seen <= stray_return | (stray_seen & ~clear_stray);
    end
  end

  // gated registers
  // every gate opens during reset as well, to load the reset value
  for (genvar index = 0; index < 4; index++) begin : g_bias
    logic        load;
    logic        clock;
    logic [15:0] value;

    assign load = reset | (store & (address == REG_BIAS0 + 8'(index)));

    shr_clock_gate gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= write_data[15:0];
      end
    end

    assign bias[index] = value;
  end

  assign threshold_load = reset | (store & (address == REG_THRESHOLD));

  shr_clock_gate threshold_gate (
    .clk         (clk),
    .enable      (threshold_load),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    if (reset) begin
      lit_threshold <= LIT_THRESHOLD_RESET;
      shadow_threshold <= SHADOW_THRESHOLD_RESET;
    end else begin
      lit_threshold <= write_data[11:0];
      shadow_threshold <= write_data[27:16];
    end
  end

  assign ambiguous_load = reset | (store & (address == REG_AMBIGUOUS));

  shr_clock_gate ambiguous_gate (
    .clk         (clk),
    .enable      (ambiguous_load),
    .test_enable (scan_en),
    .gated_clk   (ambiguous_clock)
  );

  always_ff @(posedge ambiguous_clock) begin
    if (reset) begin
      ambiguous_threshold <= AMBIGUOUS_THRESHOLD_RESET;
    end else begin
      ambiguous_threshold <= write_data[15:0];
    end
  end

  // register read
  always_comb begin
    case (address)
      REG_ID: register_value = ID_VALUE;
      REG_BIAS0: register_value = {16'h0, bias[0]};
      REG_BIAS1: register_value = {16'h0, bias[1]};
      REG_BIAS2: register_value = {16'h0, bias[2]};
      REG_BIAS3: register_value = {16'h0, bias[3]};
      REG_THRESHOLD: register_value = {4'h0, shadow_threshold, 4'h0, lit_threshold};
      REG_AMBIGUOUS: register_value = {16'h0, ambiguous_threshold};
      REG_RAY_ENABLE: register_value = {28'h0, ray_enable};
      REG_STATUS: register_value = {31'h0, stray_seen};
      default: register_value = '0;
    endcase
  end

  // held until the next access, read by the cfg_clk side after acknowledge
  shr_clock_gate read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= write ? '0 : register_value;
  end

endmodule
