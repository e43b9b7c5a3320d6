# Writeback control in function mode

set port_drivers 1
set clock_period 1066.67
set scan_enable_budget 600
set scan_budget 533.33
source [file join [file dirname [info script]] interface.sdc]

# scan_en stays free: it is low through function operation, and its
# changes into and out of shift are timed at the function clock from its
# budget, at every scan flop's SE pin and every clock gate's test enable.
