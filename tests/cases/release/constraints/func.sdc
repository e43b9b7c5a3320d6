# Sample in function mode

set clock_period 1066.67
source [file join [file dirname [info script]] interface.sdc]

# Function mode
set_case_analysis 0 [get_ports scan_en]
