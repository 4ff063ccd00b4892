module shr_top_tb;
  import shr_pkg::*;

  localparam int MAX_MAPS = 64;
  localparam int MAX_GROUPS = 16384;
  localparam int MAX_CONFIG = 256;
  localparam int SCHEDULE = 256;
  localparam int RAY_LATENCY_MIN = 60;
  localparam int RAY_LATENCY_MAX = 110;
  localparam int INITIAL_RESET_CYCLES = 40;
  localparam int SCAN_PROBE_CYCLES = 304;
  localparam int RESET_GRACE = 4;
  localparam int INJECT_TIMEOUT = 3000;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int REG_TIMEOUT = 64;
  localparam int REFILL_TIMEOUT = 4 * FILL_BEATS;
  localparam int DRAIN_CYCLES = 300;
  localparam int CFG_PERIOD_PS = 4000;
  localparam int CFG_PHASE_PS = 1313;
  localparam int LATENCY_LIMIT = 13;
  localparam int THROUGHPUT_LIMIT = 1000;
  localparam int RATE_GROUPS = 24;
  localparam int RATE_SETTLE = 4;
  localparam int RATE_TRIES = 4000;

  localparam int TEST_WORKLOAD = 0;
  localparam int TEST_EDGES = 1;
  localparam int TEST_RANDOM = 2;
  localparam int TEST_BURSTS = 3;
  localparam int TEST_STALLS = 4;
  localparam int TEST_LATE_FILL = 5;
  localparam int TEST_CORE_RESET = 6;
  localparam int TEST_CFG_RESET = 7;
  localparam int TEST_REGISTERS = 8;
  localparam int TEST_STRAY = 9;
  localparam int TEST_WINDOW_RATE = 10;

  localparam int STREAM_FILL = 0;
  localparam int STREAM_SAMPLES = 1;
  localparam int STREAM_RETIRE = 2;
  localparam int STREAM_RAY = 3;
  localparam int STREAM_LATENCY = 4;
  localparam int STREAM_CFG = 5;
  localparam int STREAM_NOISE = 6;
  localparam int STREAM_WINDOWS = 7;
  localparam int STREAMS = 8;

  localparam int INJECT_NONE = 0;
  localparam int INJECT_DUPLICATE = 1;
  localparam int INJECT_UNRAYED_LANE = 2;
  localparam int INJECT_FREE_SLOT = 3;

  // dut ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [175:0] scan_in = '0;
  logic [175:0] scan_out;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [767:0] smp_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         ray_req_valid;
  logic         ray_req_ready = 1'b0;
  logic [63:0]  ray_req_data;
  logic         ray_ret_valid = 1'b0;
  logic [17:0]  ray_ret_data = '0;
  logic         ret_valid;
  logic         ret_ready = 1'b0;
  logic [127:0] ret_data;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  shr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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
    .ret_ready     (ret_ready),
    .ret_data      (ret_data),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // case contents
  logic [31:0]  meta [0:7];
  logic [39:0]  config_mem [0:MAX_CONFIG-1];
  logic [255:0] fill_mem [0:MAX_MAPS*FILL_BEATS-1];
  logic [767:0] samples_mem [0:MAX_GROUPS-1];
  logic [64:0]  rays_mem [0:MAX_GROUPS*LANES-1];
  logic [127:0] retire_mem [0:MAX_GROUPS-1];
  logic [31:0]  beats_mem [0:MAX_GROUPS-1];
  logic [7:0]   rayed_mask [0:MAX_GROUPS-1];
  int maps_total;
  int groups_total;
  int config_total;
  int rays_total;
  int fill_total;

  // unrayed lanes of the first screen tile, sorted by their own window
  logic [95:0] lane_sample [0:GROUPS_PER_SCREEN_TILE*LANES-1];
  logic [15:0] lane_result [0:GROUPS_PER_SCREEN_TILE*LANES-1];
  int window_first [0:255];
  int window_lanes [0:255];
  int lanes_total;

  // run options
  string test_name;
  string case_name;
  string case_dir;
  int test_id;
  int seed;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;

  // scoreboard, owned by the environment process
  int accept_edge [0:MAX_GROUPS-1];
  logic early_group [0:MAX_GROUPS-1];
  logic [7:0] requested_mask [0:MAX_GROUPS-1];
  logic [7:0] presented_mask [0:MAX_GROUPS-1];
  int returned_count [0:MAX_GROUPS-1];
  int cycle = 0;
  int epoch = 0;
  int accepted = 0;
  int retired = 0;
  int fill_index = 0;
  int smp_index = 0;
  int highest_offered = -1;
  int requested_total = 0;
  int returns_pending = 0;
  int groups_touched = 0;
  int reset_low_edges = 0;
  int since_release = 0;
  int reset_left = SCAN_PROBE_CYCLES + INITIAL_RESET_CYCLES;
  int last_progress = 0;
  int smp_blocked = 0;
  int max_latency = 0;
  int retire_edge_first = 0;
  int retire_edge_last = 0;
  int fill_gap = 0;
  int smp_gap = 0;
  int ret_gap = 0;
  int ray_gap = 0;
  int injected = 0;
  int last_return_group = -1;
  int last_allocated = -1;
  logic [17:0] last_return_data = '0;
  realtime reset_fall_time = 0.0;

  // ray unit schedule, indexed by the edge at which the dut samples the return
  logic        schedule_valid [0:SCHEDULE-1];
  logic [17:0] schedule_data [0:SCHEDULE-1];
  int          schedule_epoch [0:SCHEDULE-1];
  int          schedule_group [0:SCHEDULE-1];

  // scan chains that a netlist has stitched, found by the probe at power-up
  logic [175:0] scan_seen_low = '0;
  logic [175:0] scan_seen_high = '0;
  logic [175:0] scan_stitched = '0;

  // controls, written by the sequencer just after a falling edge
  logic traffic = 1'b0;
  logic config_done = 1'b0;
  logic ret_hold_low = 1'b0;
  logic ray_hold_low = 1'b0;
  logic smp_gap_pattern = 1'b0;
  logic ret_idle_low = 1'b0;
  logic offer_at_release = 1'b0;
  int fill_pause_at = 1 << 30;
  int smp_pause_at = 1 << 30;
  int reset_request = 0;
  int inject_request = INJECT_NONE;

  // pin values for the next falling edge
  logic         rst_n_next = 1'b0;
  logic         smp_valid_next = 1'b0;
  logic [767:0] smp_data_next = '0;
  logic         fill_valid_next = 1'b0;
  logic [255:0] fill_data_next = '0;
  logic         ret_ready_next = 1'b0;
  logic         ray_req_ready_next = 1'b0;
  logic         ray_ret_valid_next = 1'b0;
  logic [17:0]  ray_ret_data_next = '0;
  logic         scan_en_next = 1'b0;
  logic [175:0] scan_in_next = '0;

  // register port
  logic [31:0] mirror [0:15];
  logic reg_busy = 1'b0;
  logic background_reads = 1'b0;
  int readers = 0;
  int cfg_low_edges = 0;
  int cfg_since_release = 0;
  int cfg_last_low_run = 0;
  int acks_in_request = 0;
  logic ack_prev = 1'b0;
  logic req_prev = 1'b0;
  logic [31:0] rdata_prev = '0;

  int error_count = 0;
  logic [63:0] rng_state [0:STREAMS-1];

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s (edge %0d, %0t)", message, cycle, $realtime);
    if (error_count >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  function automatic logic [31:0] rand32(input int stream);
    logic [63:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state[stream] = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic int rand_below(input int stream, input int limit);
    return int'(rand32(stream) % limit);
  endfunction

  function automatic logic chance(input int stream, input int percent);
    return rand_below(stream, 100) < percent;
  endfunction

  function automatic logic [7:0] ray_visibility(input logic [11:0] tag, input logic [2:0] lane);
    return tag[7:0] ^ 8'h5A ^ (8'(lane) * 8'h11);
  endfunction

  // clocks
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

  initial begin
    #(CFG_PHASE_PS * 1ps);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_PS / 2 * 1ps);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_PS / 2 * 1ps);
    end
  end

  // valid/ready rules on the outputs
  assert property (@(posedge clk) disable iff (!rst_n)
                   ray_req_valid && !ray_req_ready |=> ray_req_valid && $stable(ray_req_data))
    else fail("ray_req_valid dropped or ray_req_data changed before ray_req_ready");

  assert property (@(posedge clk) disable iff (!rst_n)
                   ret_valid && !ret_ready |=> ret_valid && $stable(ret_data))
    else fail("ret_valid dropped or ret_data changed before ret_ready");

  // pins change on the falling edge, away from every sampling edge of the dut
  always @(negedge clk) begin
    if ((rst_n && !rst_n_next) || (scan_en && !scan_en_next))
      reset_fall_time = $realtime;
    rst_n <= rst_n_next;
    smp_valid <= smp_valid_next;
    smp_data <= smp_data_next;
    fill_valid <= fill_valid_next;
    fill_data <= fill_data_next;
    ret_ready <= ret_ready_next && !(ret_idle_low && !ret_valid);
    ray_req_ready <= ray_req_ready_next;
    ray_ret_valid <= ray_ret_valid_next;
    ray_ret_data <= ray_ret_data_next;
    scan_en <= scan_en_next;
    scan_in <= scan_in_next;
  end

  // scoreboard
  task automatic start_epoch();
    epoch++;
    for (int g = 0; g < groups_touched; g++) begin
      requested_mask[g] = '0;
      presented_mask[g] = '0;
      returned_count[g] = 0;
    end
    groups_touched = 0;
    accepted = 0;
    retired = 0;
    fill_index = 0;
    smp_index = 0;
    highest_offered = -1;
    requested_total = 0;
    returns_pending = 0;
    smp_blocked = 0;
    last_return_group = -1;
    last_allocated = -1;
  endtask

  function automatic int slot_group(input logic [6:0] slot, input logic [2:0] lane);
    int g;
    g = retired + ((int'(slot) - retired % SLOTS + SLOTS) % SLOTS);
    // a slot is reused while its old group can still sit in the retire output
    if (g < groups_total && requested_mask[g][lane] && g + SLOTS < accepted)
      g = g + SLOTS;
    return g;
  endfunction

  task automatic schedule_return(input logic [63:0] request, input int g);
    int span;
    int delay;
    int edge_index;
    span = RAY_LATENCY_MAX - RAY_LATENCY_MIN + 1;
    delay = rand_below(STREAM_LATENCY, span);
    edge_index = -1;

    // at most one return per cycle, so the next free cycle of the window is taken
    for (int k = 0; k < span; k++)
      if (edge_index < 0 && !schedule_valid[(cycle + RAY_LATENCY_MIN + (delay + k) % span) % SCHEDULE])
        edge_index = (cycle + RAY_LATENCY_MIN + (delay + k) % span) % SCHEDULE;
    if (edge_index < 0) begin
      fail("ray unit model has no free return cycle");
      return;
    end
    schedule_valid[edge_index] = 1'b1;
    schedule_data[edge_index] = {request[63:54], ray_visibility(request[53:42], request[56:54])};
    schedule_epoch[edge_index] = epoch;
    schedule_group[edge_index] = g;
    if (g >= 0)
      returns_pending++;
  endtask

  task automatic observe_retire();
    if (retired >= groups_total) begin
      fail($sformatf("extra group retired, ret_data %h", ret_data));
      return;
    end
    if (ret_data !== retire_mem[retired])
      fail($sformatf("group %0d retired %h, expected %h", retired, ret_data, retire_mem[retired]));
    if (returned_count[retired] != $countones(rayed_mask[retired]))
      fail($sformatf("group %0d retired before all its rays returned", retired));
    retired++;
    last_progress = cycle;
    if (retired == 128)
      retire_edge_first = cycle;
    if (retired == groups_total - 128)
      retire_edge_last = cycle;
  endtask

  task automatic observe_ray_request();
    logic [6:0] slot;
    logic [2:0] lane;
    int g;
    slot = ray_req_data[63:57];
    lane = ray_req_data[56:54];
    g = slot_group(slot, lane);
    if (g >= accepted) begin
      fail($sformatf("ray request %h for slot %0d names no accepted group", ray_req_data, slot));
      return;
    end
    if (!rays_mem[LANES*g+int'(lane)][64]) begin
      fail($sformatf("ray request %h for group %0d lane %0d, which is not rayed", ray_req_data, g, lane));
      return;
    end
    if (requested_mask[g][lane]) begin
      fail($sformatf("ray request %h for group %0d lane %0d repeated", ray_req_data, g, lane));
      return;
    end
    if (ray_req_data !== rays_mem[LANES*g+int'(lane)][63:0]) begin
      fail($sformatf("group %0d lane %0d ray request %h, expected %h", g, lane, ray_req_data,
                     rays_mem[LANES*g+int'(lane)][63:0]));
      return;
    end
    if (g > last_allocated)
      last_allocated = g;
    if (!presented_mask[g][lane]) begin
      presented_mask[g][lane] = 1'b1;
      if (!early_group[g] && cycle - accept_edge[g] > max_latency)
        max_latency = cycle - accept_edge[g];
    end
    if (ray_req_ready) begin
      requested_mask[g][lane] = 1'b1;
      requested_total++;
      last_progress = cycle;
      schedule_return(ray_req_data, g);
    end
  endtask

  task automatic observe_group();
    int g;
    g = smp_index;
    // the sample input may hold the first two groups of a screen tile while its map is filled
    early_group[g] = fill_index < FILL_BEATS * (g / GROUPS_PER_SCREEN_TILE + 1);
    if (early_group[g] && g % GROUPS_PER_SCREEN_TILE >= 2)
      fail($sformatf("group %0d accepted with %0d fill beats taken, before its map was complete", g, fill_index));
    accept_edge[g] = cycle;
    accepted++;
    smp_index++;
    if (smp_index > groups_touched)
      groups_touched = smp_index;
    last_progress = cycle;
  endtask

  task automatic observe_fill();
    fill_index++;
    last_progress = cycle;
    if (test_id == TEST_LATE_FILL && fill_index % 64 == 0)
      fill_gap = 40 + rand_below(STREAM_FILL, 80);
  endtask

  // producer and consumer policies
  function automatic logic fill_wants_beat();
    int map;
    map = fill_index / FILL_BEATS;
    case (test_id)
      TEST_RANDOM: begin
        if (fill_gap > 0) begin
          fill_gap--;
          return 1'b0;
        end
        if (chance(STREAM_FILL, 5)) begin
          fill_gap = 1 + rand_below(STREAM_FILL, 40);
          return 1'b0;
        end
        return chance(STREAM_FILL, 80);
      end
      TEST_LATE_FILL: begin
        // the tail of every map waits until the first group of its screen tile is offered
        if (fill_index % FILL_BEATS >= 192 && highest_offered < GROUPS_PER_SCREEN_TILE * map)
          return 1'b0;
        if (fill_gap > 0) begin
          fill_gap--;
          return 1'b0;
        end
        return 1'b1;
      end
      TEST_STRAY, TEST_CORE_RESET, TEST_CFG_RESET:
        return chance(STREAM_FILL, 90) || (offer_at_release && !rst_n);
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic logic smp_wants_group();
    case (test_id)
      TEST_RANDOM: begin
        if (smp_gap > 0) begin
          smp_gap--;
          return 1'b0;
        end
        if (chance(STREAM_SAMPLES, 4)) begin
          smp_gap = 1 + rand_below(STREAM_SAMPLES, 30);
          return 1'b0;
        end
        return chance(STREAM_SAMPLES, 75);
      end
      TEST_STALLS:
        return !(smp_gap_pattern && cycle % 13 == 0);
      TEST_STRAY, TEST_CORE_RESET, TEST_CFG_RESET:
        return chance(STREAM_SAMPLES, 90) || (offer_at_release && !rst_n);
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic logic ret_policy();
    case (test_id)
      TEST_RANDOM: begin
        if (ret_gap > 0) begin
          ret_gap--;
          return 1'b0;
        end
        if (chance(STREAM_RETIRE, 3)) begin
          ret_gap = 5 + rand_below(STREAM_RETIRE, 60);
          return 1'b0;
        end
        return chance(STREAM_RETIRE, 65);
      end
      TEST_CORE_RESET, TEST_CFG_RESET, TEST_STRAY:
        return chance(STREAM_RETIRE, 80);
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic logic ray_policy();
    case (test_id)
      TEST_RANDOM: begin
        if (ray_gap > 0) begin
          ray_gap--;
          return 1'b0;
        end
        if (chance(STREAM_RAY, 3)) begin
          ray_gap = 5 + rand_below(STREAM_RAY, 60);
          return 1'b0;
        end
        return chance(STREAM_RAY, 60);
      end
      TEST_CORE_RESET, TEST_CFG_RESET, TEST_STRAY:
        return chance(STREAM_RAY, 85);
      default:
        return 1'b1;
    endcase
  endfunction

  // a group holds its slot while it or an older group still waits for a return
  function automatic logic slot_held(input int g);
    for (int h = retired; h <= g && h < accepted; h++)
      if (returned_count[h] < $countones(rayed_mask[h]))
        return 1'b1;
    return 1'b0;
  endfunction

  // stray and duplicate returns, only where the pending bit is known to be clear
  function automatic logic [17:0] pick_injection(output logic found);
    int g;
    logic [2:0] lane;
    logic [31:0] noise;
    found = 1'b0;
    lane = '0;
    g = 0;
    noise = rand32(STREAM_NOISE);
    case (inject_request)
      INJECT_DUPLICATE:
        if (last_return_group >= 0 && slot_held(last_return_group)) begin
          found = 1'b1;
          return last_return_data;
        end
      INJECT_UNRAYED_LANE:
        for (int k = retired; k <= last_allocated && k < retired + 32 && !found; k++)
          if (rayed_mask[k] != 8'hFF && slot_held(k)) begin
            g = k;
            for (int l = 7; l >= 0; l--)
              if (!rayed_mask[k][l])
                lane = 3'(l);
            found = 1'b1;
          end
      INJECT_FREE_SLOT:
        if (accepted + 20 - SLOTS < retired) begin
          g = accepted + 20;
          lane = noise[10:8];
          found = 1'b1;
        end
      default: ;
    endcase
    return {7'(g % SLOTS), lane, noise[7:0]};
  endfunction

  task automatic plan_returns();
    int index;
    logic found;
    logic [17:0] data;
    index = (cycle + 1) % SCHEDULE;
    ray_ret_valid_next = 1'b0;
    ray_ret_data_next = 18'(rand32(STREAM_NOISE));
    if (schedule_valid[index]) begin
      ray_ret_valid_next = 1'b1;
      ray_ret_data_next = schedule_data[index];
      schedule_valid[index] = 1'b0;
      last_return_group = -1;
      if (schedule_epoch[index] == epoch && schedule_group[index] >= 0) begin
        returned_count[schedule_group[index]]++;
        returns_pending--;
        last_return_group = schedule_group[index];
        last_return_data = schedule_data[index];
      end
    end else if (inject_request != INJECT_NONE && rst_n && since_release > RAY_HOLDOFF_CYCLES + 20) begin
      data = pick_injection(found);
      if (found) begin
        ray_ret_valid_next = 1'b1;
        ray_ret_data_next = data;
        inject_request = INJECT_NONE;
        injected++;
      end
    end
  endtask

  task automatic plan_next(input logic fill_taken, input logic smp_taken);
    int fill_limit;

    // core reset
    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
      start_epoch();
    end
    rst_n_next = reset_left == 0;
    if (reset_left > 0)
      reset_left--;

    // fill producer
    fill_limit = config_done ? fill_pause_at : (fill_pause_at < FILL_BEATS - 1 ? fill_pause_at : FILL_BEATS - 1);
    if (!rst_n_next)
      fill_valid_next = 1'b0;
    else if (fill_valid && !fill_taken)
      fill_valid_next = 1'b1;
    else
      fill_valid_next = traffic && fill_index < fill_total && fill_index < fill_limit && fill_wants_beat();
    if (fill_valid_next)
      fill_data_next = fill_mem[fill_index];
    else if (test_id == TEST_RANDOM)
      fill_data_next = {8{rand32(STREAM_NOISE)}};

    // sample producer
    if (!rst_n_next)
      smp_valid_next = 1'b0;
    else if (smp_valid && !smp_taken)
      smp_valid_next = 1'b1;
    else
      smp_valid_next = traffic && smp_index < groups_total && smp_index < smp_pause_at
                       && smp_wants_group();
    if (smp_valid_next) begin
      smp_data_next = samples_mem[smp_index];
      if (smp_index > highest_offered)
        highest_offered = smp_index;
    end else if (test_id == TEST_RANDOM)
      smp_data_next = {24{rand32(STREAM_NOISE)}};

    // consumers
    ret_ready_next = !ret_hold_low && ret_policy();
    ray_req_ready_next = !ray_hold_low && ray_policy();
    plan_returns();

    // scan probe, a single one shifted into every chain and zeros behind it
    scan_en_next = cycle <= SCAN_PROBE_CYCLES;
    if (scan_en_next)
      scan_in_next = cycle == 1 ? '1 : '0;
    else if (test_id == TEST_RANDOM)
      scan_in_next = 176'({6{rand32(STREAM_NOISE)}});
  endtask

  always @(posedge clk) begin : environment
    logic fill_taken;
    logic smp_taken;
    cycle++;
    fill_taken = 1'b0;
    smp_taken = 1'b0;

    // reset checks, counted from the end of the scan probe
    if (!rst_n) begin
      reset_low_edges = scan_en ? 0 : reset_low_edges + 1;
      since_release = 0;
      if (reset_low_edges > RESET_GRACE && (smp_ready || fill_ready || ray_req_valid || ret_valid))
        fail($sformatf("in reset: smp_ready %b fill_ready %b ray_req_valid %b ret_valid %b",
                       smp_ready, fill_ready, ray_req_valid, ret_valid));
      // the ray unit still takes what the block offered before its reset acted,
      // but not in shift, where the port carries scan data. on a stitched netlist
      // the probe's toggles drew return latencies that the rtl run never drew.
      if (ray_req_valid && ray_req_ready && !scan_en)
        schedule_return(ray_req_data, -1);
    end else begin
      reset_low_edges = 0;
      since_release++;
    end
    // the rtl ties scan_out low. a chain stitched in layout carries its last flop there, and
    // the probe tells it by both levels, which a tied or stuck bit never shows.
    if (cycle <= SCAN_PROBE_CYCLES + 2) begin
      scan_seen_low |= ~scan_out;
      scan_seen_high |= scan_out;
      scan_stitched = scan_seen_low & scan_seen_high;
    end else if ((scan_out & ~scan_stitched) !== '0)
      fail($sformatf("scan_out %h is not low outside the stitched chains", scan_out & ~scan_stitched));
    if (cycle == SCAN_PROBE_CYCLES + 2)
      $display("bench: %0d scan chains stitched", $countones(scan_stitched));

    // transfers at this edge
    if (rst_n) begin
      if (ret_valid && ret_ready)
        observe_retire();
      if (ray_req_valid && since_release <= RAY_HOLDOFF_CYCLES)
        fail("ray_req_valid high inside the hold-off after a core reset");
      else if (ray_req_valid)
        observe_ray_request();
      if (smp_valid && smp_ready) begin
        observe_group();
        smp_taken = 1'b1;
      end
      if (fill_valid && fill_ready) begin
        observe_fill();
        fill_taken = 1'b1;
      end
      smp_blocked = smp_valid && !smp_ready ? smp_blocked + 1 : 0;
    end

    // watchdogs
    if (!traffic || !rst_n)
      last_progress = cycle;
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: accepted %0d retired %0d fill %0d rays %0d",
                     PROGRESS_LIMIT, accepted, retired, fill_index, requested_total));
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      $finish;
    end

    plan_next(fill_taken, smp_taken);
  end

  // register port checks
  always @(posedge cfg_clk) begin : register_port_checks
    if (!cfg_rst_n) begin
      cfg_low_edges = scan_en ? 0 : cfg_low_edges + 1;
      cfg_since_release = 0;
      cfg_last_low_run = cfg_low_edges;
    end else begin
      cfg_low_edges = 0;
      cfg_since_release++;
    end
    if (cfg_ack && cfg_low_edges > RESET_GRACE)
      fail("cfg_ack high while cfg_rst_n is asserted");
    if (cfg_ack && cfg_rst_n && cfg_since_release <= 2 && cfg_last_low_run > RESET_GRACE)
      fail("cfg_ack high while the register port leaves its reset");
    // A netlist's cfg_clk chain shifts through cfg_ack during the scan probe,
    // so the core reset check starts at the probe's end, as its time does.
    if (cfg_ack && !rst_n && !scan_en && $realtime - reset_fall_time > 3 * period_ns * 1ns + 4 * CFG_PERIOD_PS * 1ps)
      fail("cfg_ack high while rst_n is asserted");
    if (!rst_n)
      acks_in_request = 0;
    if (cfg_req && !req_prev)
      acks_in_request = 0;
    if (cfg_rst_n && cfg_low_edges == 0 && cfg_since_release > 2) begin
      if (cfg_ack && !ack_prev) begin
        acks_in_request++;
        if (!cfg_req)
          fail("cfg_ack rose without cfg_req");
        if (acks_in_request > 1)
          fail("register access acknowledged twice");
      end
      if (cfg_ack && ack_prev && cfg_rdata !== rdata_prev)
        fail("cfg_rdata changed while cfg_ack is high");
      if (cfg_ack && cfg_we && cfg_rdata !== '0)
        fail("cfg_rdata is not zero for a write");
      if (!cfg_ack && ack_prev && req_prev && rst_n && $realtime - reset_fall_time > 20 * CFG_PERIOD_PS * 1ps)
        fail("cfg_ack fell while cfg_req was high");
    end
    ack_prev = cfg_ack;
    req_prev = cfg_req;
    rdata_prev = cfg_rdata;
  end

  // register model
  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      REG_BIAS0, REG_BIAS1, REG_BIAS2, REG_BIAS3, REG_AMBIGUOUS: return 32'h0000_FFFF;
      REG_THRESHOLD: return 32'h0FFF_0FFF;
      REG_RAY_ENABLE: return 32'h0000_000F;
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input logic [7:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_THRESHOLD: return {4'h0, SHADOW_THRESHOLD_RESET, 4'h0, LIT_THRESHOLD_RESET};
      REG_AMBIGUOUS: return {16'h0, AMBIGUOUS_THRESHOLD_RESET};
      REG_RAY_ENABLE: return {28'h0, RAY_ENABLE_RESET};
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] expected_register(input logic [7:0] address);
    return address <= REG_STATUS ? mirror[address[3:0]] : '0;
  endfunction

  task automatic reset_mirror();
    for (int a = 0; a < 16; a++)
      mirror[a] = register_reset(8'(a));
  endtask

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            input logic aligned, output logic [31:0] read_data);
    int waited;
    while (reg_busy)
      @(negedge cfg_clk);
    reg_busy = 1'b1;
    if (!aligned)
      @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < REG_TIMEOUT);
    read_data = cfg_rdata;
    if (!cfg_ack)
      fail($sformatf("register access to %h not acknowledged", address));

    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack && waited < REG_TIMEOUT);
    if (cfg_ack)
      fail($sformatf("cfg_ack for %h stays high after cfg_req fell", address));
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    reg_access(1'b1, address, data, 1'b0, read_data);
    if (address == REG_STATUS) begin
      if (data[0])
        mirror[REG_STATUS[3:0]] = '0;
    end else if (address < REG_STATUS)
      mirror[address[3:0]] = (data & register_mask(address)) | (mirror[address[3:0]] & ~register_mask(address));
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected, input logic aligned);
    logic [31:0] read_data;
    reg_access(1'b0, address, '0, aligned, read_data);
    if (read_data !== expected)
      fail($sformatf("register %h read %h, expected %h", address, read_data, expected));
  endtask

  task automatic reg_check_all();
    for (int a = 0; a <= REG_STATUS; a++)
      reg_check(8'(a), mirror[a], 1'b0);
  endtask

  task automatic write_config();
    for (int k = 0; k < config_total; k++)
      reg_write(config_mem[k][39:32], config_mem[k][31:0]);
    @(negedge clk);
    config_done = 1'b1;
  endtask

  task automatic traffic_reads();
    logic [7:0] address;
    readers++;
    while (background_reads) begin
      repeat (10 + rand_below(STREAM_CFG, 40))
        @(negedge cfg_clk);
      if (background_reads) begin
        address = 8'(rand_below(STREAM_CFG, int'(REG_STATUS)));
        reg_check(address, mirror[address[3:0]], 1'b0);
      end
    end
    readers--;
  endtask

  task automatic stop_reads();
    background_reads = 1'b0;
    wait (readers == 0);
  endtask

  // sequencing helpers
  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    config_done = 1'b0;
    reset_request = cycles;
    wait (!rst_n);
    reset_mirror();
    wait (rst_n);
  endtask

  task automatic start_traffic();
    @(negedge clk);
    traffic = 1'b1;
  endtask

  function automatic logic traffic_done();
    return retired == groups_total && requested_total == rays_total && returns_pending == 0;
  endfunction

  task automatic finish_traffic();
    while (!traffic_done())
      @(negedge clk);
    wait_cycles(DRAIN_CYCLES);
  endtask

  task automatic final_checks();
    int missing;
    missing = 0;
    if (retired != groups_total)
      fail($sformatf("%0d of %0d groups retired", retired, groups_total));
    for (int g = 0; g < groups_total; g++)
      if (requested_mask[g] !== rayed_mask[g]) begin
        if (missing < 4)
          fail($sformatf("group %0d rays requested %b, expected %b", g, requested_mask[g], rayed_mask[g]));
        missing++;
      end
    if (requested_total != rays_total)
      fail($sformatf("%0d ray requests, expected %0d", requested_total, rays_total));
  endtask

  task automatic inject(input int kind);
    int waited;
    @(negedge clk);
    inject_request = kind;
    waited = 0;
    while (inject_request != INJECT_NONE && waited < INJECT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (inject_request != INJECT_NONE) begin
      fail($sformatf("no safe cycle found for injected return of kind %0d", kind));
      inject_request = INJECT_NONE;
      return;
    end
    wait_cycles(20);
    mirror[REG_STATUS[3:0]] = 32'h1;
  endtask

  // runs
  task automatic run_plain();
    write_config();
    start_traffic();
    finish_traffic();
  endtask

  task automatic run_workload();
    int groups_per_kcycle;
    run_plain();
    if (groups_total < 257) begin
      fail("workload case too short for the throughput figure");
      return;
    end
    groups_per_kcycle = int'(64'(1000) * 64'(groups_total - 256) / 64'(retire_edge_last - retire_edge_first));
    $display("FIGURE groups_per_kcycle %0d", groups_per_kcycle);
    $display("FIGURE max_ray_latency_cycles %0d", max_latency);
    if (groups_per_kcycle < THROUGHPUT_LIMIT)
      fail($sformatf("groups_per_kcycle %0d below %0d", groups_per_kcycle, THROUGHPUT_LIMIT));
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("max_ray_latency_cycles %0d above %0d", max_latency, LATENCY_LIMIT));
  endtask

  task automatic run_bursts();
    write_config();
    start_traffic();
    while (!traffic_done()) begin
      ray_hold_low = 1'b1;
      wait_cycles(200 + rand_below(STREAM_RAY, 400));
      ray_hold_low = 1'b0;
      wait_cycles(40 + rand_below(STREAM_RAY, 120));
    end
    finish_traffic();
  endtask

  task automatic ret_window(input int start, input int length);
    while (cycle + 1 < start)
      @(negedge clk);
    ret_hold_low = 1'b1;
    wait_cycles(length);
    ret_hold_low = 1'b0;
  endtask

  task automatic hold_rays(input int length);
    int peak;
    peak = 0;
    ray_hold_low = 1'b1;
    for (int k = 0; k < length; k++) begin
      @(negedge clk);
      if (accepted - retired > peak)
        peak = accepted - retired;
    end
    ray_hold_low = 1'b0;
    for (int k = 0; k < 200; k++) begin
      @(negedge clk);
      if (accepted - retired > peak)
        peak = accepted - retired;
    end
    $display("bench: rays held %0d cycles, at most %0d groups between acceptance and retirement", length, peak);
  endtask

  // ret_ready is low whenever the output is empty, which must never raise the stall
  task automatic output_hold();
    int held;
    write_config();
    @(negedge clk);
    ret_idle_low = 1'b1;
    max_latency = 0;
    start_traffic();

    // every screen tile ends 16 beats before its successor's map is complete, and that map
    // completes with the output held. the map after it must go on filling under the same stall.
    fill_pause_at = FILL_BEATS * 2 - 16;
    for (int tile = 1; tile + 1 < maps_total; tile++) begin
      smp_pause_at = tile * GROUPS_PER_SCREEN_TILE;
      while (accepted < smp_pause_at || fill_index < fill_pause_at)
        @(negedge clk);
      wait_cycles(40);
      ret_hold_low = 1'b1;
      wait_cycles(30);
      fill_pause_at = FILL_BEATS * (tile + 2) - 16;
      held = 0;
      while (fill_index < fill_pause_at && held < REFILL_TIMEOUT) begin
        @(negedge clk);
        held++;
      end
      if (fill_index < fill_pause_at)
        fail($sformatf("fill stopped at beat %0d of map %0d while ret_ready was held low",
                       fill_index % FILL_BEATS, fill_index / FILL_BEATS));
      $display("bench: fill went on to beat %0d of map %0d in %0d cycles of held output",
               fill_index % FILL_BEATS, fill_index / FILL_BEATS, held);
      ret_hold_low = 1'b0;
      while (retired < accepted)
        @(negedge clk);
      smp_pause_at = 1 << 30;
    end
    fill_pause_at = 1 << 30;
    finish_traffic();

    ret_idle_low = 1'b0;
    $display("bench: max ray latency %0d cycles with ret_ready low on an empty output", max_latency);
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("ray latency %0d above %0d with no stall condition", max_latency, LATENCY_LIMIT));
  endtask

  task automatic run_stalls();
    int base;
    write_config();
    @(negedge clk);
    smp_gap_pattern = 1'b1;
    start_traffic();
    while (accepted < 16)
      @(negedge clk);

    // short output stalls, the start moving by one cycle against the 13-cycle sample pattern
    base = cycle;
    for (int length = 1; length <= 16; length++)
      ret_window(base + 40 * length, length);

    // the same after a long stall, so a backlog refills the retire output at once
    for (int length = 16; length >= 1; length--)
      if (accepted < groups_total - 32) begin
        ret_window(cycle + 1, 30);
        wait_cycles(1 + length % 5);
        ret_window(cycle + 1, length);
        wait_cycles(20);
      end
    smp_gap_pattern = 1'b0;

    // rays held until the stall reaches the sample input
    wait_cycles(150);
    if (accepted < groups_total - 64) begin
      ray_hold_low = 1'b1;
      for (int k = 0; k < 1500 && !(smp_blocked > 40); k++)
        @(negedge clk);
      ray_hold_low = 1'b0;
      $display("bench: input stalled with %0d groups between acceptance and retirement", accepted - retired);
    end

    // long output stall
    wait_cycles(150);
    if (accepted < groups_total - 16)
      ret_window(cycle + 1, 300);
    finish_traffic();
    final_checks();

    // one group per cycle, so every stall meets a full pipeline and short ray holds fill the reorder buffer
    @(negedge clk);
    traffic = 1'b0;
    case_name = "workload";
    load_case();
    core_reset(8);
    write_config();
    @(negedge clk);
    smp_gap_pattern = 1'b1;
    start_traffic();
    while (accepted < 300)
      @(negedge clk);
    base = cycle;
    for (int length = 1; length <= 16; length++)
      ret_window(base + 27 * length, length);
    smp_gap_pattern = 1'b0;
    for (int k = 0; k < 3 && accepted < groups_total - 250; k++)
      hold_rays(30);
    finish_traffic();
    final_checks();

    @(negedge clk);
    traffic = 1'b0;
    core_reset(8);
    output_hold();
  endtask

  task automatic run_late_fill();
    write_config();
    finish_traffic();
  endtask

  // traffic stays on across the reset, so group 0 and fill beat 0 are offered in its first cycle
  task automatic restart(input int cycles);
    core_reset(cycles);
    reg_check(REG_THRESHOLD, register_reset(REG_THRESHOLD), 1'b0);
    write_config();
  endtask

  task automatic reset_point(input int groups);
    while (since_release < RAY_HOLDOFF_CYCLES + 40)
      @(negedge clk);
    reg_check(REG_STATUS, '0, 1'b0);
    while (accepted < groups || returns_pending == 0)
      @(negedge clk);
    $display("bench: core reset with %0d groups accepted, %0d retired, %0d fill beats, %0d returns outstanding",
             accepted, retired, fill_index, returns_pending);
  endtask

  task automatic run_core_reset();
    @(negedge clk);
    fill_pause_at = 120;
    traffic = 1'b1;
    restart(4);

    // mid-fill, before any group
    while (fill_index < 120)
      @(negedge clk);
    $display("bench: core reset with %0d fill beats taken", fill_index);
    @(negedge clk);
    fill_pause_at = 1 << 30;
    restart(2);

    // mid-screen tile and later, rays outstanding each time
    reset_point(150);
    restart(7);
    reset_point(300);
    restart(40);
    reset_point(40);
    restart(5);

    // the shortest reset that the interface allows, mid-traffic, with a fill beat and a
    // group offered in the first cycle after it
    reset_point(60);
    offer_at_release = 1'b1;
    restart(2);
    offer_at_release = 1'b0;

    finish_traffic();
    reg_check(REG_STATUS, '0, 1'b0);
  endtask

  task automatic cfg_reset_pulse(input int cycles, input logic write, input logic [7:0] address);
    logic [31:0] read_data;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (cycles - 1)
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_busy = 1'b0;
    if (write)
      reg_access(1'b1, address, mirror[address[3:0]], 1'b1, read_data);
    else
      reg_check(address, expected_register(address), 1'b1);
  endtask

  task automatic start_request(input logic write, input logic [7:0] address);
    while (reg_busy)
      @(negedge cfg_clk);
    reg_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? mirror[address[3:0]] : '0;
    cfg_req = 1'b1;
  endtask

  task automatic run_cfg_reset();
    write_config();
    start_traffic();
    @(negedge clk);
    background_reads = 1'b1;
    fork
      traffic_reads();
    join_none
    wait_cycles(200);
    stop_reads();

    // idle port
    cfg_reset_pulse(3, 1'b0, REG_THRESHOLD);
    wait_cycles(60);

    // request raised, not yet acknowledged
    start_request(1'b1, REG_AMBIGUOUS);
    @(negedge cfg_clk);
    cfg_reset_pulse(6, 1'b0, REG_RAY_ENABLE);
    wait_cycles(60);

    // acknowledge high
    start_request(1'b1, REG_BIAS1);
    while (!cfg_ack)
      @(posedge cfg_clk);
    cfg_reset_pulse(8, 1'b0, REG_BIAS1);
    wait_cycles(60);

    // request lowered, acknowledge still high
    start_request(1'b0, REG_THRESHOLD);
    while (!cfg_ack)
      @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_reset_pulse(2, 1'b1, REG_THRESHOLD);
    wait_cycles(60);

    // long reset over a read
    start_request(1'b0, REG_ID);
    @(posedge cfg_clk);
    cfg_reset_pulse(12, 1'b0, REG_ID);

    background_reads = 1'b1;
    fork
      traffic_reads();
    join_none
    finish_traffic();
    stop_reads();
    reg_check_all();
  endtask

  task automatic run_registers();
    logic [7:0] unlisted [0:15];
    logic [31:0] patterns [0:3];
    unlisted = '{8'h09, 8'h0A, 8'h0F, 8'h10, 8'h11, 8'h15, 8'h18, 8'h21, 8'h40, 8'h41,
                 8'h47, 8'h80, 8'h81, 8'h88, 8'hF8, 8'hFF};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    // reset values
    reg_check_all();

    // every writable bit
    for (int a = 0; a <= REG_STATUS; a++)
      for (int p = 0; p < 4; p++) begin
        reg_write(8'(a), patterns[p]);
        reg_check(8'(a), mirror[a], 1'b0);
      end
    reg_check_all();

    // unlisted addresses
    foreach (unlisted[k]) begin
      reg_write(unlisted[k], 32'hFFFF_FFFF);
      reg_check(unlisted[k], '0, 1'b0);
    end
    reg_check_all();

    // status, write 1 to clear
    while (since_release < RAY_HOLDOFF_CYCLES + 40)
      @(negedge clk);
    reg_check(REG_STATUS, '0, 1'b0);
    inject(INJECT_FREE_SLOT);
    reg_check(REG_STATUS, 32'h1, 1'b0);
    reg_write(REG_STATUS, 32'hFFFF_FFFE);
    mirror[REG_STATUS[3:0]] = 32'h1;
    reg_check(REG_STATUS, 32'h1, 1'b0);
    reg_write(REG_STATUS, 32'h0000_0001);
    reg_check(REG_STATUS, '0, 1'b0);

    // a core reset restores every register
    core_reset(6);
    reg_check_all();

    // reads of ID raised as a core reset starts and deep inside it. the write ahead of each
    // leaves zero as the stale read data, so a read that is acknowledged but not performed shows.
    for (int delay = 0; delay < 12; delay++) begin
      reg_write(REG_BIAS2, 32'h0000_5A5A);
      fork
        core_reset(delay < 8 ? 12 : 60);
      join_none
      wait (!rst_n);
      wait_cycles(delay < 8 ? delay : 4 * delay);
      reg_check(REG_ID, ID_VALUE, 1'b0);
      wait (rst_n);
      wait_cycles(8);
    end
    reg_check_all();

    // reads during traffic
    write_config();
    start_traffic();
    @(negedge clk);
    background_reads = 1'b1;
    fork
      traffic_reads();
    join_none
    finish_traffic();
    stop_reads();
    reg_check_all();
  endtask

  task automatic run_stray();
    write_config();
    start_traffic();
    while (since_release < RAY_HOLDOFF_CYCLES + 40 || requested_total < 8)
      @(negedge clk);
    reg_check(REG_STATUS, '0, 1'b0);

    inject(INJECT_DUPLICATE);
    reg_check(REG_STATUS, 32'h1, 1'b0);
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS, '0, 1'b0);

    inject(INJECT_UNRAYED_LANE);
    reg_check(REG_STATUS, 32'h1, 1'b0);
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS, '0, 1'b0);

    inject(INJECT_FREE_SLOT);
    reg_check(REG_STATUS, 32'h1, 1'b0);
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS, '0, 1'b0);

    for (int k = 0; k < 24 && retired < groups_total - 32; k++) begin
      wait_cycles(10 + rand_below(STREAM_NOISE, 40));
      inject(INJECT_DUPLICATE + k % 3);
    end
    finish_traffic();
    reg_check(REG_STATUS, mirror[REG_STATUS[3:0]], 1'b0);
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS, '0, 1'b0);
    $display("bench: %0d stray and duplicate returns injected", injected);
  endtask

  // window selection
  function automatic int clamp_texel(input int texel);
    return texel < 0 ? 0 : (texel > MAP_SIZE - 1 ? MAP_SIZE - 1 : texel);
  endfunction

  function automatic int footprint_start(input logic [12:0] coordinate);
    return clamp_texel(((int'(coordinate) - 128) >>> 8) - (FOOTPRINT - 1) / 2);
  endfunction

  function automatic int footprint_end(input logic [12:0] coordinate);
    return clamp_texel(((int'(coordinate) - 128) >>> 8) - (FOOTPRINT - 1) / 2 + FOOTPRINT - 1);
  endfunction

  function automatic int window_base(input int start);
    return start / 4 * 4 > MAX_WINDOW_BASE ? MAX_WINDOW_BASE : start / 4 * 4;
  endfunction

  // cascade and window base in one index
  function automatic int home_window(input logic [95:0] sample);
    return 64 * int'(sample[95:94]) + 2 * window_base(footprint_start(sample[93:81]))
           + window_base(footprint_start(sample[80:68])) / 4;
  endfunction

  function automatic logic [7:0] window_takes(input logic [767:0] group, input logic [7:0] waiting,
                                              input int cascade, input int base_u, input int base_v);
    logic [95:0] sample;
    logic [7:0] taken;
    for (int l = 0; l < LANES; l++) begin
      sample = group[96*l +: 96];
      taken[l] = waiting[l] && int'(sample[95:94]) == cascade
                 && footprint_start(sample[93:81]) >= base_u
                 && footprint_end(sample[93:81]) <= base_u + WINDOW_SIZE - 1
                 && footprint_start(sample[80:68]) >= base_v
                 && footprint_end(sample[80:68]) <= base_v + WINDOW_SIZE - 1;
    end
    return taken;
  endfunction

  function automatic int window_beats(input logic [767:0] group);
    logic [7:0] waiting;
    logic [7:0] taken;
    logic [95:0] sample;
    int lowest;
    int cascade;
    int base_u;
    int base_v;
    int beats;
    waiting = '1;
    beats = 0;
    while (waiting != '0 && beats < LANES) begin
      lowest = 0;
      for (int l = LANES - 1; l >= 0; l--)
        if (waiting[l])
          lowest = l;
      sample = group[96*lowest +: 96];
      cascade = int'(sample[95:94]);

      base_u = MAP_SIZE;
      base_v = MAP_SIZE;
      for (int l = 0; l < LANES; l++)
        if (waiting[l] && int'(group[96*l+94 +: 2]) == cascade) begin
          if (footprint_start(group[96*l+81 +: 13]) < base_u)
            base_u = footprint_start(group[96*l+81 +: 13]);
          if (footprint_start(group[96*l+68 +: 13]) < base_v)
            base_v = footprint_start(group[96*l+68 +: 13]);
        end
      taken = window_takes(group, waiting, cascade, window_base(base_u), window_base(base_v));

      if (!taken[lowest])
        taken = window_takes(group, waiting, cascade, window_base(footprint_start(sample[93:81])),
                             window_base(footprint_start(sample[80:68])));
      waiting &= ~taken;
      beats++;
    end
    return beats;
  endfunction

  task automatic check_window_beats();
    int wrong;
    wrong = 0;
    for (int g = 0; g < groups_total; g++)
      if (window_beats(samples_mem[g]) != int'(beats_mem[g])) begin
        if (wrong < 4)
          fail($sformatf("case %s group %0d takes %0d beats by the window rules, the model gives %0d",
                         case_name, g, window_beats(samples_mem[g]), beats_mem[g]));
        wrong++;
      end
    if (wrong == 0)
      $display("bench: window rules give the model's beats for the %0d groups of case %s", groups_total, case_name);
  endtask

  // the retire lane of an unrayed lane depends on its sample and map alone, so lanes can be regrouped
  task automatic collect_lanes();
    int place [0:255];
    int window;
    int groups;
    groups = groups_total < GROUPS_PER_SCREEN_TILE ? groups_total : GROUPS_PER_SCREEN_TILE;
    for (int w = 0; w < 256; w++)
      window_lanes[w] = 0;
    for (int g = 0; g < groups; g++)
      for (int l = 0; l < LANES; l++)
        if (!rays_mem[LANES*g+l][64])
          window_lanes[home_window(samples_mem[g][96*l +: 96])]++;

    lanes_total = 0;
    for (int w = 0; w < 256; w++) begin
      window_first[w] = lanes_total;
      place[w] = lanes_total;
      lanes_total += window_lanes[w];
    end
    for (int g = 0; g < groups; g++)
      for (int l = 0; l < LANES; l++)
        if (!rays_mem[LANES*g+l][64]) begin
          window = home_window(samples_mem[g][96*l +: 96]);
          lane_sample[place[window]] = samples_mem[g][96*l +: 96];
          lane_result[place[window]] = retire_mem[g][16*l +: 16];
          place[window]++;
        end
  endtask

  // neighbouring lanes share a window, and draws repeat until the group needs exactly that many beats
  function automatic logic build_group(input int windows, output logic [767:0] group, output logic [127:0] result);
    int chosen [0:LANES-1];
    int pick;
    for (int attempt = 0; attempt < RATE_TRIES; attempt++) begin
      for (int w = 0; w < windows; w++)
        chosen[w] = home_window(lane_sample[rand_below(STREAM_WINDOWS, lanes_total)]);
      for (int l = 0; l < LANES; l++) begin
        pick = window_first[chosen[l * windows / LANES]]
               + rand_below(STREAM_WINDOWS, window_lanes[chosen[l * windows / LANES]]);
        group[96*l +: 96] = lane_sample[pick];
        result[16*l +: 16] = lane_result[pick];
      end
      if (window_beats(group) == windows)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic run_window_rate();
    int windows [0:4];
    string pool_case;
    logic [767:0] group;
    logic [127:0] result;
    int first;
    int spacing;
    int low;
    int high;
    int used;
    string measured;
    windows = '{1, 2, 3, 5, 8};

    // the bench's window rules against the model's beat counts
    pool_case = case_name;
    case_name = "edges";
    load_case();
    check_window_beats();
    case_name = pool_case;
    load_case();
    check_window_beats();

    collect_lanes();
    used = 0;
    for (int w = 0; w < 256; w++)
      if (window_lanes[w] > 0)
        used++;
    $display("bench: %0d unrayed lanes of case %s in %0d windows", lanes_total, case_name, used);
    groups_total = 0;
    foreach (windows[s])
      for (int n = 0; n < RATE_GROUPS; n++) begin
        if (!build_group(windows[s], group, result)) begin
          fail($sformatf("no group of %0d windows found in %0d tries", windows[s], RATE_TRIES));
          return;
        end
        samples_mem[groups_total] = group;
        retire_mem[groups_total] = result;
        beats_mem[groups_total] = windows[s];
        rayed_mask[groups_total] = '0;
        for (int l = 0; l < LANES; l++)
          rays_mem[LANES*groups_total+l] = '0;
        groups_total++;
      end
    rays_total = 0;

    // maps 0 and 1 complete before the first group is offered
    write_config();
    reg_write(REG_RAY_ENABLE, '0);
    smp_pause_at = 0;
    start_traffic();
    while (fill_index < 2 * FILL_BEATS)
      @(negedge clk);
    smp_pause_at = 1 << 30;
    finish_traffic();

    // spacing of acceptance edges, past the first groups of each run
    foreach (windows[s]) begin
      first = s * RATE_GROUPS + RATE_SETTLE;
      low = 1 << 30;
      high = 0;
      for (int g = first; g < (s + 1) * RATE_GROUPS; g++) begin
        spacing = accept_edge[g] - accept_edge[g-1];
        if (spacing < low)
          low = spacing;
        if (spacing > high)
          high = spacing;
      end
      measured = low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
      $display("bench: %0d-window groups %0d to %0d accepted %s cycles apart",
               windows[s], first, (s + 1) * RATE_GROUPS - 1, measured);
      if (low != windows[s] || high != windows[s])
        fail($sformatf("%0d-window groups %0d to %0d accepted %s cycles apart, expected %0d",
                       windows[s], first, (s + 1) * RATE_GROUPS - 1, measured, windows[s]));
    end
  endtask

  // case loading
  function automatic logic case_file_present(input string name);
    int handle;
    handle = $fopen({case_dir, "/", case_name, "/", name}, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string path;
    string files [0:6];
    int beat_sum;
    files = '{"meta.hex", "config.hex", "fill.hex", "samples.hex", "rays.hex", "retire.hex", "beats.hex"};
    foreach (files[k])
      if (!case_file_present(files[k])) begin
        fail($sformatf("case file %s/%s/%s missing", case_dir, case_name, files[k]));
        $finish;
      end
    path = {case_dir, "/", case_name, "/"};
    $readmemh({path, "meta.hex"}, meta);
    maps_total = int'(meta[1]);
    groups_total = int'(meta[2]);
    config_total = int'(meta[3]);
    rays_total = int'(meta[4]);
    fill_total = maps_total * FILL_BEATS;
    if (int'(meta[0]) != FOOTPRINT)
      fail($sformatf("case made for FOOTPRINT %0d, design has %0d", meta[0], FOOTPRINT));
    if (maps_total > MAX_MAPS || groups_total > MAX_GROUPS || config_total > MAX_CONFIG
        || groups_total > GROUPS_PER_SCREEN_TILE * maps_total || groups_total < 1) begin
      fail($sformatf("case size out of range: maps %0d groups %0d config %0d", maps_total, groups_total, config_total));
      $finish;
    end
    $readmemh({path, "config.hex"}, config_mem);
    $readmemh({path, "fill.hex"}, fill_mem);
    $readmemh({path, "samples.hex"}, samples_mem);
    $readmemh({path, "rays.hex"}, rays_mem);
    $readmemh({path, "retire.hex"}, retire_mem);
    $readmemh({path, "beats.hex"}, beats_mem);
    beat_sum = 0;
    for (int g = 0; g < groups_total; g++) begin
      for (int k = 0; k < LANES; k++)
        rayed_mask[g][k] = rays_mem[LANES*g+k][64];
      beat_sum += int'(beats_mem[g]);
    end
    if (beat_sum != int'(meta[5]))
      fail($sformatf("beats.hex sums to %0d, meta gives %0d", beat_sum, meta[5]));
  endtask

  // main sequence
  initial begin
    for (int k = 0; k < SCHEDULE; k++)
      schedule_valid[k] = 1'b0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      requested_mask[g] = '0;
      presented_mask[g] = '0;
      returned_count[g] = 0;
    end
    reset_mirror();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    case (test_name)
      "workload": test_id = TEST_WORKLOAD;
      "edges": test_id = TEST_EDGES;
      "random": test_id = TEST_RANDOM;
      "bursts": test_id = TEST_BURSTS;
      "stalls": test_id = TEST_STALLS;
      "late_fill": test_id = TEST_LATE_FILL;
      "core_reset": test_id = TEST_CORE_RESET;
      "cfg_reset": test_id = TEST_CFG_RESET;
      "registers": test_id = TEST_REGISTERS;
      "stray": test_id = TEST_STRAY;
      "window_rate": test_id = TEST_WINDOW_RATE;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        $finish;
      end
    endcase
    if (!$value$plusargs("case=%s", case_name))
      case (test_id)
        TEST_WORKLOAD, TEST_WINDOW_RATE: case_name = "workload";
        TEST_EDGES, TEST_LATE_FILL, TEST_REGISTERS: case_name = "edges";
        TEST_BURSTS: case_name = "bursts";
        default: case_name = "random";
      endcase
    load_case();
    for (int k = 0; k < STREAMS; k++)
      rng_state[k] = {32'(seed) ^ meta[6], 32'h9E37_79B9 * 32'(k + 1)} | 64'h1;
    $display("bench: test %s, case %s, %0d groups, %0d maps, %0d rays", test_name, case_name,
             groups_total, maps_total, rays_total);

    // initial reset of both domains
    if (test_id == TEST_LATE_FILL) begin
      @(negedge clk);
      traffic = 1'b1;
    end
    wait (cycle > SCAN_PROBE_CYCLES + 1);
    repeat (6)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait (rst_n);

    case (test_id)
      TEST_WORKLOAD: run_workload();
      TEST_BURSTS: run_bursts();
      TEST_STALLS: run_stalls();
      TEST_LATE_FILL: run_late_fill();
      TEST_CORE_RESET: run_core_reset();
      TEST_CFG_RESET: run_cfg_reset();
      TEST_REGISTERS: run_registers();
      TEST_STRAY: run_stray();
      TEST_WINDOW_RATE: run_window_rate();
      default: run_plain();
    endcase

    if (test_id != TEST_STRAY && test_id != TEST_CORE_RESET && test_id != TEST_REGISTERS)
      reg_check(REG_STATUS, '0, 1'b0);
    final_checks();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end
endmodule
