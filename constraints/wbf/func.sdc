# Fabric top in function mode

set clock_period 1066.67
set scan_enable_budget 400
set scan_budget 533.33
source [file join [file dirname [info script]] interface.sdc]

# rst_n is asynchronous at the pin and only reaches the synchronizer's clears.
# Bound the assertion to one period and drop its hold check, because no clock launches it.
set_max_delay -ignore_clock_latency 1066.67 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan shift is off in function mode, so the scan muxes and clock gate test pins select function.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off in function, so the reset takes the synchronizer's output.
set_case_analysis 0 [get_ports test_mode]

# Scan data is not a function path. With scan_en at 0 the first flop of
# every chain takes D, as equivalence with the RTL, which reads no scan
# input, proves; the partitions' timing views keep the SI arc regardless.
set_false_path -from [get_ports scan_in*]
