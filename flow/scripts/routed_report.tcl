# Routed figures of a level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set_propagated_clock [all_clocks]

# Read the extracted wires at each corner, because one read serves only
# the first corner and leaves hold at the fast one a few ps off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set out [open $::env(ROUTED_REPORT) w]
puts $out "level $::env(DESIGN_NAME)"

# Count cells, leaving out fill and taps
set cells 0
set taps 0
set fill 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($unit) / $unit}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $unit / $unit}]
set used [expr {$cell_area + $tap_area + $macro_area}]
puts $out [format "cells %d, macros %d, taps %d, fill %d" $cells $macros $taps $fill]
puts $out [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {[$die dx] / double($unit)}] \
  [expr {[$die dy] / double($unit)}] [expr {[$core dx] / double($unit)}] [expr {[$core dy] / double($unit)}]]
puts $out [format "cell area %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
puts $out [format "utilization %.1f%% of the core box (cells with hold buffers, taps and macros)" \
  [expr {100.0 * $used / $core_area}]]

# Setup at the slow corner, hold at the fast one, with every failing
# endpoint counted once
proc check_summary {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set worst [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [get_property [lindex $worst 0] slack] $total $paths]
}

foreach {delay corner check} {max slow setup min fast hold min slow hold} {
  lassign [check_summary $delay $corner] worst total paths
  puts $out [format "%s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" $check $corner $worst $total [llength $paths]]
  foreach path [lrange $paths 0 19] {
    puts $out [format "  %-9.1f %-50s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Check the final wiring for design rule faults again, since the router's
# own report predates the last mending
set drc_report $::env(REPORTS_DIR)/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set drc 0
set file [open $drc_report]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type*" $line]} {
    incr drc
  }
}
close $file
puts $out "design rule violations $drc"
puts $out "antenna violations [check_antennas]"
puts $out "limit violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
set overflow unknown
set global_route_log $::env(LOG_DIR)/5_1_grt.log
if {[info exists ::env(GRT_LOG)]} {
  set global_route_log $::env(GRT_LOG)
}
set file [open $global_route_log]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
close $file
puts $out "global route overflow $overflow"
close $out
puts "routed report: $::env(ROUTED_REPORT)"
report_clock_skew
