# Antenna repair after global route

# Repair with 30% margin on the ratio, so that wires that come out longer
# at detailed route still meet the rule
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
