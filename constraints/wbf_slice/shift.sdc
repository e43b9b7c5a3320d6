# Lane slice in scan shift mode

set port_drivers 1
set clock_period 10000
set scan_enable_budget 6000
set scan_budget 6000
source [file join [file dirname [info script]] interface.sdc]

# Shift holds scan_en high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
