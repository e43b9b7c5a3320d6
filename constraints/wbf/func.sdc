# Fabric top in function mode

set clock_period 1066.67
set scan_enable_budget 400
set scan_budget 533.33
source [file join [file dirname [info script]] interface.sdc]

# rst_n is asynchronous at the pin and only reaches the synchronizer's clears.
# Bound the assertion to one period and drop its hold check, because no clock launches it.
set_max_delay -ignore_clock_latency 1066.67 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan_en stays free: it is low through function operation, and its
# changes into and out of shift are timed at the function clock from its
# budget, at every scan flop's SE pin and every clock gate's test enable.

# Test mode is off in function, so the reset takes the synchronizer's output.
set_case_analysis 0 [get_ports test_mode]

# Scan data is not a function path. While scan_en is 0 the first flop of
# every chain takes D, as equivalence with the RTL, which reads no scan
# input, proves with scan_en held at 0; while it is 1 the fabric shifts,
# and shift mode times scan_in at the shift clock.
set_false_path -from [get_ports scan_in*]
