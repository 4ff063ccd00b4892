module shr_stall
  import shr_pkg::*;
#(
  parameter int FEEDER_COPIES = 1,
  parameter int SPINE_COPIES = 1,
  parameter int TILE_COPIES = LANES,
  parameter int COLLECTOR_COPIES = 1
) (
  input  logic clk,
  input  logic reset,

  // registered conditions
  input  logic reorder_almost_full,
  input  logic [LANES-1:0] ray_almost_full,
  input  logic output_blocked,

  output logic [FEEDER_COPIES-1:0] stall_feeder,
  output logic [SPINE_COPIES-1:0] stall_spine,
  output logic [TILE_COPIES-1:0] stall_tile,
  output logic [COLLECTOR_COPIES-1:0] stall_collector,
  output logic [TILE_COPIES-1:0] tile_reset
);

  logic raise;

  assign raise = reorder_almost_full | (|ray_almost_full) | output_blocked;

  // every copy is its own kept flop so that synthesis does not merge the
  // replicas back into one driver
  for (genvar copy = 0; copy < FEEDER_COPIES; copy++) begin : feeder
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        stall_feeder[copy] <= 1'b0;
      end else begin
        stall_feeder[copy] <= raise;
      end
    end
  end

  for (genvar copy = 0; copy < SPINE_COPIES; copy++) begin : spine
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        stall_spine[copy] <= 1'b0;
      end else begin
        stall_spine[copy] <= raise;
      end
    end
  end

  for (genvar copy = 0; copy < TILE_COPIES; copy++) begin : tile
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        stall_tile[copy] <= 1'b0;
      end else begin
        stall_tile[copy] <= raise;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      tile_reset[copy] <= reset;
    end
  end

  for (genvar copy = 0; copy < COLLECTOR_COPIES; copy++) begin : collector
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        stall_collector[copy] <= 1'b0;
      end else begin
        stall_collector[copy] <= raise;
      end
    end
  end

endmodule
