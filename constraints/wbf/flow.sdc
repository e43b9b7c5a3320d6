# Fabric top constraints for the flow

# Function clock with scan_en and test_mode free
set clock_period 1066.67
set scan_enable_budget 400
set scan_budget 533.33
source [file join [file dirname [info script]] interface.sdc]

# rst_n is asynchronous at the pin and only reaches the synchronizer's clears or, in test mode, its bypass.
# Bound the assertion to one function period and drop its hold check, because no clock launches it.
set_max_delay -ignore_clock_latency 1066.67 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan data into the chains has the shift clock's ten times longer period,
# so only its hold check stays at the function clock, for repair
set_false_path -setup -from [get_ports scan_in*]
