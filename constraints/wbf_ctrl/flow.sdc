# Writeback control constraints for the flow

# Function clock with scan_en free
set port_drivers 1
set clock_period 1066.67
set scan_enable_budget 600
set scan_budget 533.33
source [file join [file dirname [info script]] interface.sdc]
