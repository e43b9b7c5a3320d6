# Sample clock and interface

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 530 [get_ports data_in]
set_input_delay {*}$outside -min 0 [get_ports data_in]
set_output_delay {*}$outside -max 480 [get_ports data_out]
set_output_delay {*}$outside -min 0 [get_ports data_out]
