# Writeback control in function mode at a period cut to 900 ps

set port_drivers 1
set clock_period 900
set scan_enable_budget 600
set scan_budget 533.33
source constraints/wbf_ctrl/interface.sdc

set_case_analysis 0 [get_ports scan_en]
