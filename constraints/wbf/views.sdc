# Fabric top for timing views

# Function mode without driving cells, with the scan inputs timed
set clock_period 1066.67
set scan_enable_budget 400
set scan_budget 533.33

# Read the interface constraints without their set_driving_cell line. That
# line is unconditional at the top, and a port driver would be counted into
# every arc of the view.
set interface_file [open [file join [file dirname [info script]] interface.sdc]]
set interface_lines [split [read $interface_file] "\n"]
close $interface_file
eval [join [lsearch -all -inline -not -regexp $interface_lines {^\s*set_driving_cell\s}] "\n"]

# rst_n is asynchronous at the pin and only reaches the synchronizer's clears.
# Bound the assertion to one period and drop its hold check, because no clock launches it.
set_max_delay -ignore_clock_latency 1066.67 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan_en stays free, so that the views carry its checks at the function clock.

# Test mode is off in function, so the reset takes the synchronizer's output.
set_case_analysis 0 [get_ports test_mode]

# scan_in stays timed, so that the views carry its setup and hold checks
# into the chains for the SoC's shift timing; a check's value does not
# depend on the clock's period.
