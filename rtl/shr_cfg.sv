module shr_cfg
  import shr_pkg::*;
(
  // register port, cfg_clk domain
  input  logic cfg_clk,
  input  logic cfg_reset,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // core, clk domain
  input  logic clk,
  input  logic reset,
  input  logic stray_return,
  output logic [3:0][15:0] bias,
  output logic [11:0] lit_threshold,
  output logic [11:0] shadow_threshold,
  output logic [15:0] ambiguous_threshold,
  output logic [3:0] ray_enable,

  input  logic scan_en
);

  logic request;
  logic clear_request;
  logic write;
  logic [7:0] address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic acknowledge;

  logic request_synced;
  logic port_reset_synced;
  logic acknowledge_synced;
  logic port_reset_echo;
  logic core_reset_synced;

  shr_cfg_front front (
    .cfg_clk(cfg_clk),
    .cfg_reset(cfg_reset),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .request(request),
    .clear_request(clear_request),
    .write(write),
    .address(address),
    .write_data(write_data),
    .acknowledge(acknowledge_synced),
    .port_reset_echo(port_reset_echo),
    .core_reset(core_reset_synced),
    .read_data(read_data),
    .scan_en(scan_en)
  );

  // cfg_clk to clk
  shr_sync request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_synced)
  );

  shr_sync port_reset_sync (
    .clk(clk),
    .async_in(clear_request),
    .sync_out(port_reset_synced)
  );

  // clk to cfg_clk
  shr_sync acknowledge_sync (
    .clk(cfg_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_synced)
  );

  shr_sync port_reset_echo_sync (
    .clk(cfg_clk),
    .async_in(port_reset_synced),
    .sync_out(port_reset_echo)
  );

  shr_sync core_reset_sync (
    .clk(cfg_clk),
    .async_in(reset),
    .sync_out(core_reset_synced)
  );

  shr_cfg_regs regs (
    .clk(clk),
    .reset(reset),
    .request(request_synced),
    .port_reset(port_reset_synced),
    .write(write),
    .address(address),
    .write_data(write_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .stray_return(stray_return),
    .bias(bias),
    .lit_threshold(lit_threshold),
    .shadow_threshold(shadow_threshold),
    .ambiguous_threshold(ambiguous_threshold),
    .ray_enable(ray_enable),
    .scan_en(scan_en)
  );

endmodule
