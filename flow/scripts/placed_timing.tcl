# Placed timing at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

estimate_parasitics -placement

# Count the scan flops and clock gates that the timing includes
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]
set clock_gates [llength [get_cells -quiet -filter "ref_name =~ ICG*" *]]
set plain_flops [llength [get_cells -quiet -filter "ref_name =~ DFF*" *]]

# Write the 40 worst endpoints as start, end and slack
set report_file $::env(PLACED_TIMING_REPORT)
set out [open $report_file w]
puts $out "level $::env(DESIGN_NAME)"
puts $out "corner slow, derates and uncertainty from the flow constraints, parasitics from placement"
puts $out "scan flops $scan_flops, plain flops $plain_flops, clock gates $clock_gates"
foreach clock [all_clocks] {
  puts $out "clock [get_name $clock] period [get_property $clock period]"
}
puts $out "worst setup slack [format %.1f [sta::worst_slack -max]]"
puts $out "total negative slack [format %.1f [sta::total_negative_slack -max]]"
puts $out ""
puts $out [format "%-9s %-60s %s" slack startpoint endpoint]
set paths [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-9.1f %-60s %s" [get_property $path slack] $start $end]
}
close $out
puts "placed timing: [sta::worst_slack -max] worst setup slack, report in $report_file"

# Full report of the worst path for the reader
report_checks -path_delay max -fields {slew cap fanout} -digits 1
