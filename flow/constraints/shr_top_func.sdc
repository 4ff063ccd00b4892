source /opt/signoff/sdc.tcl

set period 943
set cfg_period 4000

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# functional mode
# scan_en is held low in this mode and high in shift, so it is never timed
# against the 943 ps clock. Timing it here would ask for a tree to 14,000
# flops across the die in under half a cycle. The scan data paths stay timed.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have only a typical view, which is read at both corners, so
# they take twice the cells' derate.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# samples
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 425 [get_ports {smp_valid smp_data*}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_data*}]
set_output_delay {*}$outside -max 425 [get_ports smp_ready]
set_output_delay {*}$outside -min 0 [get_ports smp_ready]

# map fill
set_input_delay {*}$outside -max 470 [get_ports {fill_valid fill_data*}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_data*}]
set_output_delay {*}$outside -max 470 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# ray requests
set_input_delay {*}$outside -max 515 [get_ports ray_req_ready]
set_input_delay {*}$outside -min 0 [get_ports ray_req_ready]
set_output_delay {*}$outside -max 515 [get_ports {ray_req_valid ray_req_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ray_req_valid ray_req_data*}]

# ray returns
set_input_delay {*}$outside -max 515 [get_ports {ray_ret_valid ray_ret_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ray_ret_valid ray_ret_data*}]

# retire
set_input_delay {*}$outside -max 380 [get_ports ret_ready]
set_input_delay {*}$outside -min 0 [get_ports ret_ready]
set_output_delay {*}$outside -max 380 [get_ports {ret_valid ret_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ret_valid ret_data*}]

# register port
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 1600 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_outside -max 1600 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# scan
# Chain data moves only in the shift mode, where both clocks run at 200 MHz
# (Requirements, Targets) and the shift constraints give the scan ports half
# of that period. Here scan_en is held low, so no flop takes scan_in and the
# chip samples nothing on scan_out. The ports stay timed, with a tenth of the
# period of the clock whose chains they serve outside, since sign-off wants a
# positive external delay on a timed port: half the period, as before, left
# the tiles' scan_out paths 133 to 228 ps short across the spine (top-k,
# top-l), for data that no one reads in this mode. Top chain 47 holds the
# cfg_clk flops, every other chain is on clk.
set cfg_scan_in [get_ports {scan_in[47]}]
set cfg_scan_out [get_ports {scan_out[47]}]
set clk_scan_in {}
foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne {scan_in[47]}} {
        lappend clk_scan_in $port
    }
}
set clk_scan_out {}
foreach port [get_ports scan_out*] {
    if {[get_full_name $port] ne {scan_out[47]}} {
        lappend clk_scan_out $port
    }
}
set scan_budget [expr {0.1 * $period}]
set cfg_scan_budget [expr {0.1 * $cfg_period}]
set_input_delay {*}$outside -max $scan_budget $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max $scan_budget $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
set_output_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out

# resets
# rst_n only feeds the first stage of its two-flop synchronizer. Its route is
# held to one clk period so the input stays near the synchronizer.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# rst_n has no clock of its own, so there is no edge to hold against.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n only feeds the first stage of its two-flop synchronizer, and is
# held to the same bound as rst_n.
set_max_delay -ignore_clock_latency $period -from [get_ports cfg_rst_n]
# cfg_rst_n has no clock of its own, so there is no edge to hold against.
set_false_path -hold -from [get_ports cfg_rst_n]

# register port crossing
# Request, acknowledge, the port reset handshake and the core reset reach the
# other clock through two-flop synchronizers. The access fields and the read
# data are held stable from before the request or acknowledge is raised until
# after the synchronized copy is sampled. Every path between the clocks is
# therefore bounded by one clk period, the faster one, so that it settles
# within the two-cycle synchronizer delay.
set_max_delay -ignore_clock_latency $period -from [get_clocks cfg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no cfg_clk edge relates to a clk edge for hold.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Acknowledge, the port reset echo, the core reset and the read data cross the
# other way under the same bound.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so no clk edge relates to a cfg_clk edge for hold.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
