# Sample in scan shift mode

set clock_period 10000
source [file join [file dirname [info script]] interface.sdc]

# Shift mode
set_case_analysis 1 [get_ports scan_en]
