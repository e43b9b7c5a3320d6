# Writeback control clock and interface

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

# Result tags, valids and masks
set result_tags [get_ports {fma0_valid fma0_tag* fma0_mask* fma1_valid fma1_tag* fma1_mask* perm_valid perm_tag* perm_mask*}]
set_input_delay {*}$outside -max 605 $result_tags
set_input_delay {*}$outside -min 0 $result_tags
set load_tags [get_ports {ld_valid ld_tag* ld_mask*}]
set_input_delay {*}$outside -max 605 $load_tags
set_input_delay {*}$outside -min 25 $load_tags

# Credits and operand valids
set pin_outputs [get_ports {fma0_credit fma1_credit perm_credit ld_credit opnd_valid*}]
set_output_delay {*}$outside -max 580 $pin_outputs
set_output_delay {*}$outside -min 0 $pin_outputs

# Issue channel
set issue_inputs [get_ports {iss_valid iss_cfg iss_src_valid* iss_src_tag*}]
set_input_delay {*}$outside -max 725 $issue_inputs
set_input_delay {*}$outside -min 20 $issue_inputs
set_output_delay {*}$outside -max 605 [get_ports iss_ready]
set_output_delay {*}$outside -min 0 [get_ports iss_ready]

# Configuration and reset from the top
set top_registers [get_ports {reset_in cfg_enable* cfg_priority*}]
set_input_delay {*}$outside -max 746.67 $top_registers
set_input_delay {*}$outside -min 30 $top_registers

# Command buses
set command_buses [get_ports {gate_enable* sel_valid* sel_code* wr_enable* wr_sources* alloc_valid* alloc_entry* rd_valid* rd_tag* rd_fresh rd_early*}]
set_output_delay {*}$outside -max 800 $command_buses
set_output_delay {*}$outside -min 0 $command_buses

# Scan
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
