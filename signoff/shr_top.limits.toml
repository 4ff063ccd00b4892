kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeregfile_128x64 = 1.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ray_req_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "ray_ret_*"
modes = ["func"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "cfg_req"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "cfg_we"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "cfg_ack"
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_groups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_ray_latency_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
max = 137200
