# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
file delete $out/netlist.v $out/counts.txt
set_thread_count $::env(SYNTH_THREADS)

# Read the slow libraries in every threshold
set library_dir $::env(SYNTH_LIB_DIR)
foreach threshold {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $library_dir/asap7sc7p5t_${group}_${threshold}_SS_nldm_2*.lib*]
  }
}
read_liberty $library_dir/fakeregfile_64x64.lib

# Bar cells that the flow or scan cannot use
# DFFHQx4 has no scan twin, and ICGx1 in RVT is the one clock gate that scan insertion expects.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate clocks where enables allow
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Read the RTL
set options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)

# Read the flow constraints
set sdc $::env(SYNTH_SDC)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) -read_dir [file dirname $sdc] $sdc

# Build
synthesize -stages $out/stages
write_netlist $out/netlist.v

# Report timing and cells
report_results > $out/results.txt
report_worst_slack -max > $out/setup.txt
report_worst_slack -min > $out/hold.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt

# Count cells by kind and threshold
set counts [dict create cells 0 logic 0 flops 0 clock_gates 0 buffers 0 slvt 0 macros 0]
set usage [open $out/cells.txt]
foreach line [split [read $usage] \n] {
  lassign $line number area cell
  if {[llength $line] != 3 || ![string is double -strict $area] || $cell eq "cells"} continue
  if {![string match *_ASAP7_75t_* $cell]} {
    dict incr counts macros $number
    continue
  }
  dict incr counts cells $number
  if {[string match *_ASAP7_75t_SL $cell]} {
    dict incr counts slvt $number
  }
  switch -glob $cell {
    DFF* - SDF* { dict incr counts flops $number }
    ICG* { dict incr counts clock_gates $number }
    BUF* - TIE* { dict incr counts buffers $number }
  }
}
close $usage
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers]}]
set share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]

# Write the counts
set record [open $out/counts.txt w]
dict for {name number} $counts {
  puts $record "$name $number"
}
puts $record [format "slvt_pct %.1f" $share]
puts $record [format "setup_slack_ps %.1f" [worst_slack -max]]
close $record
puts "cells [dict get $counts cells], flops [dict get $counts flops], SLVT [format %.1f $share]%"

# Hold the SLVT share to its limit
if {$share > $::env(SYNTH_SLVT_LIMIT)} {
  puts stderr [format "SLVT share %.1f%% is over the limit of %s%%" $share $::env(SYNTH_SLVT_LIMIT)]
  exit 1
}
