# Lane slice clock and interface

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
# Hold the ideal clock's latency at zero before that, so that synthesis gives ports no share of the tree.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 0 [get_clocks clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
# Timing views are written without driving cells, because the clock's driver would be counted into every arc.
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets from the mean clock arrival. Each minimum input delay is the
# earliest change that the routed top delivers at the pins, less 10 ps and
# rounded down to 5 ps, as the constraints guide derives it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pipe result lanes
set pipe_lanes [get_ports {fma0_data* fma0_mask* fma1_data* fma1_mask* perm_data* perm_mask*}]
set_input_delay {*}$outside -max 530 $pipe_lanes
set_input_delay {*}$outside -min 0 $pipe_lanes

# Load return lane
set load_lane [get_ports {ld_data* ld_mask*}]
set_input_delay {*}$outside -max 580 $load_lane
set_input_delay {*}$outside -min 0 $load_lane

# Result tags and valids
set result_tags [get_ports {fma0_valid fma0_tag* fma1_valid fma1_tag* perm_valid perm_tag* ld_valid ld_tag*}]
set_input_delay {*}$outside -max 605 $result_tags
set_input_delay {*}$outside -min 35 $result_tags

# Command buses from the control's registers
set command_buses [get_ports {gate_enable sel_valid* sel_code* wr_enable* wr_sources* alloc_valid* alloc_entry*}]
set_input_delay {*}$outside -max 746.67 $command_buses
set_input_delay {*}$outside -min 55 $command_buses
set read_buses [get_ports {rd_valid* rd_tag* rd_fresh rd_early*}]
set_input_delay {*}$outside -max 746.67 $read_buses
set_input_delay {*}$outside -min 90 $read_buses

# Reset from the top's register
set_input_delay {*}$outside -max 746.67 [get_ports reset_in]
set_input_delay {*}$outside -min 145 [get_ports reset_in]

# Operand lanes
set operand_lanes [get_ports {opnd0_data* opnd1_data* opnd2_data* opnd3_data* opnd4_data* opnd5_data* opnd6_data* opnd7_data*}]
set_output_delay {*}$outside -max 580 $operand_lanes
set_output_delay {*}$outside -min 0 $operand_lanes

# Scan
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
