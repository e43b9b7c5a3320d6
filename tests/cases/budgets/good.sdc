# Lane slice interface, cut down for the budget check

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pipe result lanes
set pipe_lanes [get_ports {fma0_data*}]
set_input_delay {*}$outside -max 530 $pipe_lanes
set_input_delay {*}$outside -min 20 $pipe_lanes

# Command buses from the control's registers
set command_buses [get_ports {sel_code*}]
set_input_delay {*}$outside -max 746.67 $command_buses
set_input_delay {*}$outside -min 40 $command_buses

# Operand lanes
set_output_delay {*}$outside -max 580 [get_ports {opnd0_data*}]
set_output_delay {*}$outside -min 0 [get_ports {opnd0_data*}]

# Scan
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
