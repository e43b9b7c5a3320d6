# Fabric top in scan shift mode

set clock_period 10000
set scan_enable_budget 5000
set scan_budget 5000
source [file join [file dirname [info script]] interface.sdc]

# In test mode rst_n also passes the synchronizer's bypass, but it stays untimed to the tester's clock.
# Bound it to one function period and drop its hold check, as in function mode.
set_max_delay -ignore_clock_latency 1066.67 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Shift holds scan_en high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Test mode bypasses the reset synchronizer, so the tester controls the reset.
set_case_analysis 1 [get_ports test_mode]
