source /opt/signoff/sdc.tcl

set period 943

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# A timing model counts the clock port's driver into every arc, so the session
# that writes the views sets writing_views and leaves it out.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Every input lands in a register and every output leaves one, and the top
# spends most of the cycle on the nets between. Inputs get 0.60 of the period
# for the broadcast register's clock-to-output and about 240 um of buffered
# route, outputs 0.55 for the route back to the collector and its setup.
set outside [at_mean_arrival clk]
set input_budget [expr {0.60 * $period}]
set output_budget [expr {0.55 * $period}]

# broadcast
set_input_delay {*}$outside -max $input_budget [get_ports bc_*]
set_input_delay {*}$outside -min 0 [get_ports bc_*]

# sample
set_input_delay {*}$outside -max $input_budget [get_ports smp_*]
set_input_delay {*}$outside -min 0 [get_ports smp_*]

# pipeline control
set_input_delay {*}$outside -max $input_budget [get_ports {rst stall}]
set_input_delay {*}$outside -min 0 [get_ports {rst stall}]

# results
set_output_delay {*}$outside -max $output_budget [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# scan
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
