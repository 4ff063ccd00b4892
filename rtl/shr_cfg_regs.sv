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
  output logic [3:0] ray_enable
);

  logic access;
  logic clear_stray;
  logic stray_seen;
  logic [31:0] register_value;

  assign access = request & ~acknowledge & ~reset & ~port_reset;
  assign clear_stray = access & write & (address == REG_STATUS) & write_data[0];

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

  // register writes
  always_ff @(posedge clk) begin
    if (reset) begin
      bias <= '0;
      lit_threshold <= LIT_THRESHOLD_RESET;
      shadow_threshold <= SHADOW_THRESHOLD_RESET;
      ambiguous_threshold <= AMBIGUOUS_THRESHOLD_RESET;
      ray_enable <= RAY_ENABLE_RESET;
      stray_seen <= 1'b0;
    end else begin
      if (access && write) begin
        case (address)
          REG_BIAS0: bias[0] <= write_data[15:0];
          REG_BIAS1: bias[1] <= write_data[15:0];
          REG_BIAS2: bias[2] <= write_data[15:0];
          REG_BIAS3: bias[3] <= write_data[15:0];
          REG_THRESHOLD: begin
            lit_threshold <= write_data[11:0];
            shadow_threshold <= write_data[27:16];
          end
          REG_AMBIGUOUS: ambiguous_threshold <= write_data[15:0];
          REG_RAY_ENABLE: ray_enable <= write_data[3:0];
          default: ;
        endcase
      end
      stray_seen <= stray_return | (stray_seen & ~clear_stray);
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
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= write ? '0 : register_value;
    end
  end

endmodule
