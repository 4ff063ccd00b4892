module shr_cfg_front (
  input  logic cfg_clk,
  input  logic cfg_reset,

  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // towards the clk side, fields qualified by request
  output logic request,
  output logic clear_request,
  output logic write,
  output logic [7:0] address,
  output logic [31:0] write_data,

  // from the clk side, synchronized into cfg_clk
  input  logic acknowledge,
  input  logic port_reset_echo,
  input  logic core_reset,
  input  logic [31:0] read_data,

  input  logic scan_en
);

  typedef enum logic [2:0] {
    WAIT_CLEAR,
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    RELEASE
  } state_t;

  state_t state;
  logic field_load;
  logic field_clock;
  logic read_load;
  logic read_clock;

  // handshake
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= WAIT_CLEAR;
      request <= 1'b0;
      clear_request <= 1'b1;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        // after a port reset the clk side is asked to clear its half of the
        // handshake. clear_request is held until its echo returns, so even a
        // short reset is seen in clk, and the echo falling closes the loop.
        WAIT_CLEAR: begin
          if (port_reset_echo) begin
            clear_request <= 1'b0;
          end
          if (!clear_request && !port_reset_echo) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (cfg_req) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end

        // no acknowledge while the core is held in reset. a request dropped
        // early (the requester going into reset) still waits for its
        // acknowledge, but cfg_ack stays low.
        REQUEST: begin
          if (acknowledge && !core_reset) begin
            if (cfg_req) begin
              state <= ACKNOWLEDGE;
            end else begin
              state <= RELEASE;
            end
            request <= cfg_req;
            cfg_ack <= cfg_req;
          end
        end

        ACKNOWLEDGE: begin
          if (core_reset) begin
            cfg_ack <= 1'b0;
          end
          if (!cfg_req) begin
            state <= RELEASE;
            request <= 1'b0;
          end
        end

        RELEASE: begin
          if (core_reset || !acknowledge) begin
            cfg_ack <= 1'b0;
          end
          if (!acknowledge) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_CLEAR;
        end
      endcase
    end
  end

  // access fields
  assign field_load = (state == IDLE) && cfg_req;

  shr_clock_gate field_gate (
    .clk         (cfg_clk),
    .enable      (field_load),
    .test_enable (scan_en),
    .gated_clk   (field_clock)
  );

  always_ff @(posedge field_clock) begin
    write <= cfg_we;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // read data is stable on the clk side once acknowledge is seen
  assign read_load = (state == REQUEST) && acknowledge && !core_reset;

  shr_clock_gate read_gate (
    .clk         (cfg_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    cfg_rdata <= read_data;
  end

endmodule
