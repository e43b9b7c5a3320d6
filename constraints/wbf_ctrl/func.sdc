# Writeback control in function mode

set port_drivers 1
set clock_period 1066.67
set scan_enable_budget 600
set scan_budget 533.33
source [file join [file dirname [info script]] interface.sdc]

# Scan shift is off in function mode, so the scan muxes and clock gate test pins select function.
set_case_analysis 0 [get_ports scan_en]
