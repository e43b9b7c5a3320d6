# Fabric top clock and interface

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pipe results and load return
set result_inputs [get_ports {fma0_valid fma0_tag* fma0_mask* fma0_data* fma1_valid fma1_tag* fma1_mask* fma1_data* perm_valid perm_tag* perm_mask* perm_data* ld_valid ld_tag* ld_mask* ld_data*}]
set_input_delay {*}$outside -max 430 $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs
set credits [get_ports {fma0_credit fma1_credit perm_credit ld_credit}]
set_output_delay {*}$outside -max 480 $credits
set_output_delay {*}$outside -min 0 $credits

# Issue channel
set issue_inputs [get_ports {iss_valid iss_cfg iss_src_valid* iss_src_tag*}]
set_input_delay {*}$outside -max 570 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set_output_delay {*}$outside -max 480 [get_ports iss_ready]
set_output_delay {*}$outside -min 0 [get_ports iss_ready]

# Operand ports
set operands [get_ports {opnd_valid* opnd0_data* opnd1_data* opnd2_data* opnd3_data* opnd4_data* opnd5_data* opnd6_data* opnd7_data*}]
set_output_delay {*}$outside -max 480 $operands
set_output_delay {*}$outside -min 0 $operands

# Test controls and scan
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $scan_enable_budget $test_controls
set_input_delay {*}$outside -min 0 $test_controls
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
