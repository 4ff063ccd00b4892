module shr_top
  import shr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      smp_valid,
  output logic                      smp_ready,
  input  logic [LANES*SAMPLE_W-1:0] smp_data,

  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [FILL_W-1:0]         fill_data,

  output logic                      ray_req_valid,
  input  logic                      ray_req_ready,
  output logic [RAY_REQ_W-1:0]      ray_req_data,

  input  logic                      ray_ret_valid,
  input  logic [RAY_RET_W-1:0]      ray_ret_data,

  output logic                      ret_valid,
  input  logic                      ret_ready,
  output logic [RETIRE_W-1:0]       ret_data,

  input  logic                      cfg_clk,
  input  logic                      cfg_rst_n,
  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [7:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,

  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // resets
  logic reset;
  logic cfg_reset;

  shr_reset_sync u_reset_sync (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .reset       (reset)
  );

  shr_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .raw_reset_n (cfg_rst_n),
    .reset       (cfg_reset)
  );

  // configuration
  logic [3:0][15:0] bias;
  logic [11:0]      lit_threshold;
  logic [11:0]      shadow_threshold;
  logic [15:0]      ambiguous_threshold;
  logic [3:0]       ray_enable;
  logic             stray_return;

  shr_cfg u_cfg (
    .cfg_clk             (cfg_clk),
    .cfg_reset           (cfg_reset),
    .cfg_req             (cfg_req),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .clk                 (clk),
    .reset               (reset),
    .stray_return        (stray_return),
    .bias                (bias),
    .lit_threshold       (lit_threshold),
    .shadow_threshold    (shadow_threshold),
    .ambiguous_threshold (ambiguous_threshold),
    .ray_enable          (ray_enable),
    .scan_en             (scan_en)
  );

  // stall and tile reset replicas
  logic             reorder_almost_full;
  logic [LANES-1:0] ray_almost_full;
  logic             output_blocked;
  logic             stall_feeder;
  logic             stall_spine;
  logic [LANES-1:0] stall_tile;
  logic             stall_collector;
  logic [LANES-1:0] tile_reset;

  shr_stall u_stall (
    .clk                 (clk),
    .reset               (reset),
    .reorder_almost_full (reorder_almost_full),
    .ray_almost_full     (ray_almost_full),
    .output_blocked      (output_blocked),
    .stall_feeder        (stall_feeder),
    .stall_spine         (stall_spine),
    .stall_tile          (stall_tile),
    .stall_collector     (stall_collector),
    .tile_reset          (tile_reset)
  );

  // samples
  logic                      group_valid;
  logic [LANES*SAMPLE_W-1:0] group_samples;
  logic                      group_pop;
  logic                      group_landed;
  logic [LANES*14-1:0]       landed_fields;
  logic [LANES*14-1:0]       queued_fields;

  shr_sample_in u_sample_in (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .group_valid   (group_valid),
    .group_samples (group_samples),
    .group_pop     (group_pop),
    .group_landed  (group_landed),
    .landed_fields (landed_fields),
    .queued_fields (queued_fields)
  );

  // map fill
  logic              screen_tile_done;
  logic              front_buffer;
  logic              front_valid;
  logic              write_valid;
  logic              write_buffer;
  logic [1:0]        write_bank;
  logic [5:0]        write_word;
  logic [FILL_W-1:0] write_data;
  logic              write_done;

  shr_fill u_fill (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .screen_tile_done (screen_tile_done),
    .front_buffer     (front_buffer),
    .front_valid      (front_valid),
    .write_valid      (write_valid),
    .write_buffer     (write_buffer),
    .write_bank       (write_bank),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_done       (write_done)
  );

  // window selection
  logic                      beat_valid;
  logic                      beat_last;
  logic [LANES-1:0]          beat_take;
  logic [1:0]                beat_cascade;
  logic                      beat_buffer;
  logic [MAP_BANKS-1:0][5:0] beat_address;
  logic [LANES*SAMPLE_W-1:0] beat_samples;

  shr_feeder u_feeder (
    .clk              (clk),
    .reset            (reset),
    .stall            (stall_feeder),
    .scan_en          (scan_en),
    .group_valid      (group_valid),
    .group_samples    (group_samples),
    .group_pop        (group_pop),
    .group_landed     (group_landed),
    .landed_fields    (landed_fields),
    .queued_fields    (queued_fields),
    .front_buffer     (front_buffer),
    .front_valid      (front_valid),
    .screen_tile_done (screen_tile_done),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_take        (beat_take),
    .beat_cascade     (beat_cascade),
    .beat_buffer      (beat_buffer),
    .beat_address     (beat_address),
    .beat_samples     (beat_samples)
  );

  // map read
  logic                      read_valid;
  logic                      read_last;
  logic [LANES-1:0]          read_take;
  logic [1:0]                read_cascade;
  logic [LANES*SAMPLE_W-1:0] read_samples;
  logic [WINDOW_W-1:0]       read_window;

  shr_map_buffer u_map_buffer (
    .clk          (clk),
    .reset        (reset),
    .stall        (stall_spine),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_take    (beat_take),
    .beat_cascade (beat_cascade),
    .beat_buffer  (beat_buffer),
    .beat_address (beat_address),
    .beat_samples (beat_samples),
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_bank   (write_bank),
    .write_word   (write_word),
    .write_data   (write_data),
    .write_done   (write_done),
    .read_valid   (read_valid),
    .read_last    (read_last),
    .read_take    (read_take),
    .read_cascade (read_cascade),
    .read_samples (read_samples),
    .read_window  (read_window)
  );

  // broadcast
  logic [LANES-1:0]               bc_valid;
  logic [LANES-1:0]               bc_last;
  logic [LANES-1:0][WINDOW_W-1:0] bc_window;
  logic [LANES-1:0][15:0]         bc_bias;
  logic [LANES-1:0][11:0]         bc_lit_threshold;
  logic [LANES-1:0][11:0]         bc_shadow_threshold;
  logic [LANES-1:0][15:0]         bc_ambiguous_threshold;
  logic [LANES-1:0]               smp_take;
  logic [LANES-1:0][SAMPLE_W-1:0] tile_sample;

  shr_broadcast u_broadcast (
    .clk                    (clk),
    .reset                  (reset),
    .stall                  (stall_spine),
    .scan_en                (scan_en),
    .read_valid             (read_valid),
    .read_last              (read_last),
    .read_take              (read_take),
    .read_cascade           (read_cascade),
    .read_samples           (read_samples),
    .read_window            (read_window),
    .bias0                  (bias[0]),
    .bias1                  (bias[1]),
    .bias2                  (bias[2]),
    .bias3                  (bias[3]),
    .lit_threshold          (lit_threshold),
    .shadow_threshold       (shadow_threshold),
    .ambiguous_threshold    (ambiguous_threshold),
    .bc_valid               (bc_valid),
    .bc_last                (bc_last),
    .bc_window              (bc_window),
    .bc_bias                (bc_bias),
    .bc_lit_threshold       (bc_lit_threshold),
    .bc_shadow_threshold    (bc_shadow_threshold),
    .bc_ambiguous_threshold (bc_ambiguous_threshold),
    .smp_take               (smp_take),
    .smp_data               (tile_sample)
  );

  // filter tiles
  // Tile t sits in column t / 2 from the west, in the north row for even t
  // and the south row for odd t.
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0]       res_last;
  logic [LANES-1:0]       res_take;
  logic [LANES-1:0][11:0] res_visibility;
  logic [LANES-1:0][1:0]  res_class;
  logic [LANES-1:0][15:0] res_blocker;
  logic [LANES-1:0][11:0] res_tag;
  logic [LANES-1:0][23:0] res_depth;
  logic [LANES-1:0][1:0]  res_cascade;

  for (genvar tile = 0; tile < LANES; tile++) begin : g_tile
    shr_tile u_tile (
      .clk                    (clk),
      .rst                    (tile_reset[tile]),
      .stall                  (stall_tile[tile]),
      .bc_valid               (bc_valid[tile]),
      .bc_last                (bc_last[tile]),
      .bc_window              (bc_window[tile]),
      .bc_bias                (bc_bias[tile]),
      .bc_lit_threshold       (bc_lit_threshold[tile]),
      .bc_shadow_threshold    (bc_shadow_threshold[tile]),
      .bc_ambiguous_threshold (bc_ambiguous_threshold[tile]),
      .smp_take               (smp_take[tile]),
      .smp_data               (tile_sample[tile]),
      .res_valid              (res_valid[tile]),
      .res_last               (res_last[tile]),
      .res_take               (res_take[tile]),
      .res_visibility         (res_visibility[tile]),
      .res_class              (res_class[tile]),
      .res_blocker            (res_blocker[tile]),
      .res_tag                (res_tag[tile]),
      .res_depth              (res_depth[tile]),
      .res_cascade            (res_cascade[tile]),
      .scan_en                (scan_en),
      .scan_in                (scan_in[TOP_SCAN_CHAINS + tile * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out               (scan_out[TOP_SCAN_CHAINS + tile * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
    );
  end

  // top chains are stitched in layout
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // collector
  logic [SLOT_W-1:0]                   allocate_slot;
  logic                                allocate_valid;
  logic [LANES-1:0][RETIRE_LANE_W-1:0] allocate_record;
  logic [LANES-1:0]                    allocate_rayed;
  logic [LANES-1:0]                    push_valid;
  logic [SLOT_W-1:0]                   push_slot;
  logic [LANES-1:0][53:0]              push_payload;

  shr_collector u_collector (
    .clk             (clk),
    .reset           (reset),
    .stall           (stall_collector),
    .scan_en         (scan_en),
    .res_valid       (res_valid[0]),
    .res_last        (res_last[0]),
    .res_take        (res_take),
    .res_visibility  (res_visibility),
    .res_class       (res_class),
    .res_blocker     (res_blocker),
    .res_tag         (res_tag),
    .res_depth       (res_depth),
    .res_cascade     (res_cascade),
    .ray_enable      (ray_enable),
    .allocate_slot   (allocate_slot),
    .allocate_valid  (allocate_valid),
    .allocate_record (allocate_record),
    .allocate_rayed  (allocate_rayed),
    .push_valid      (push_valid),
    .push_slot       (push_slot),
    .push_payload    (push_payload)
  );

  // ray queue
  logic                 request_valid;
  logic [RAY_REQ_W-1:0] request_data;
  logic                 request_ready;

  shr_ray_queue u_ray_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_slot     (push_slot),
    .push_payload  (push_payload),
    .request_valid (request_valid),
    .request_data  (request_data),
    .request_ready (request_ready),
    .almost_full   (ray_almost_full)
  );

  // ray link
  logic              return_valid;
  logic [SLOT_W-1:0] return_slot;
  logic [2:0]        return_lane;
  logic [7:0]        return_visibility;

  shr_ray_link u_ray_link (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request_data      (request_data),
    .request_ready     (request_ready),
    .ray_req_valid     (ray_req_valid),
    .ray_req_ready     (ray_req_ready),
    .ray_req_data      (ray_req_data),
    .ray_ret_valid     (ray_ret_valid),
    .ray_ret_data      (ray_ret_data),
    .return_valid      (return_valid),
    .return_slot       (return_slot),
    .return_lane       (return_lane),
    .return_visibility (return_visibility)
  );

  // reorder buffer
  logic                retire_valid;
  logic                retire_ready;
  logic [RETIRE_W-1:0] retire_data;

  shr_rob u_rob (
    .clk                 (clk),
    .reset               (reset),
    .allocate_valid      (allocate_valid),
    .allocate_slot       (allocate_slot),
    .allocate_record     (allocate_record),
    .allocate_rayed      (allocate_rayed),
    .return_valid        (return_valid),
    .return_slot         (return_slot),
    .return_lane         (return_lane),
    .return_visibility   (return_visibility),
    .stray_return        (stray_return),
    .almost_full         (reorder_almost_full),
    .retire_valid        (retire_valid),
    .retire_ready        (retire_ready),
    .retire_data         (retire_data)
  );

  // retire output
  shr_retire_out u_retire_out (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .group_valid    (retire_valid),
    .group_ready    (retire_ready),
    .group_data     (retire_data),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_data       (ret_data),
    .output_blocked (output_blocked)
  );

endmodule
