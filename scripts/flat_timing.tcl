# Flat timing of the routed levels

set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir [file dirname $out]
puts "flat timing: $top, mode $mode, corner $corner"

# Read the libraries of the corner
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# Link the netlists of every level
foreach netlist $::env(FLAT_NETLISTS) {
  puts "flat timing: reading $netlist"
  read_verilog $netlist
}
link_design $top
set registers [llength [all_registers -edge_triggered]]
puts "flat timing: linked $top, [llength [get_cells -hierarchical *]] instances, $registers registers"

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read each level's parasitics at its instances
foreach {path spef} $::env(FLAT_SPEFS) {
  puts "flat timing: reading $spef at [expr {$path eq "." ? "the top" : $path}]"
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Report the worst paths and slacks
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_total [sta::total_negative_slack_cmd max]
set hold_total [sta::total_negative_slack_cmd min]
report_checks -path_delay max -group_path_count 5 -format end > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out.hold.rpt
report_checks -path_delay max -fields {input_pin} -digits 1 > $out.setup_path.rpt
report_checks -path_delay min -fields {input_pin} -digits 1 > $out.hold_path.rpt
set failing_setup [sta::endpoint_violation_count max]
set failing_hold [sta::endpoint_violation_count min]

# Rising clock arrival at a register clock pin, early or late
proc arrival {pin side} {
  set worst ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path ne "NULL" && $path ne ""} {
      set time [$path arrival]
      if {$worst eq "" || ($side eq "max" && $time > $worst) || ($side eq "min" && $time < $worst)} {
        set worst $time
      }
    }
  }
  return $worst
}

# Registers behind the data ports, their clock pins marked
proc data_ports {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![regexp {^(clk|scan_en|test_mode|scan_in|scan_out|rst_n|reset_in)(\[|$)} $name]} {
      lappend kept $port
    }
  }
  return $kept
}
set data_inputs [data_ports [all_inputs]]
set data_outputs [data_ports [all_outputs]]
set port_registers {}
foreach instance [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $instance] in
}
foreach instance [get_fanin -to $data_outputs -startpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $instance] out
}

set latency [open $out.latency w]
set written 0
if {$mode eq "func"} {
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [$pin instance]
    set master [get_property $instance ref_name]

    # Count the kit's flops only, because the SRAMs are no sinks of the tree
    if {![regexp {^(SDF|DFF)} $master]} {
      continue
    }
    set early [arrival $pin min]
    set late [arrival $pin max]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set name [get_full_name $instance]
    set port [expr {[dict exists $port_registers $name] ? [dict get $port_registers $name] : "-"}]
    puts $latency [format "%s %.3f %.3f %s %s" $name [expr {$early * 1e12}] [expr {$late * 1e12}] $port $master]
    incr written
  }
}
close $latency
puts "flat timing: clock arrival at $written register clock pins, [dict size $port_registers] port registers"

# Summary figures in ps
set summary [open $out.summary w]
puts $summary "top $top"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "registers $registers"
puts $summary [format "setup_ps %.1f" [expr {$setup * 1e12}]]
puts $summary [format "setup_total_ps %.1f" [expr {$setup_total * 1e12}]]
puts $summary "setup_failing $failing_setup"
puts $summary [format "hold_ps %.1f" [expr {$hold * 1e12}]]
puts $summary [format "hold_total_ps %.1f" [expr {$hold_total * 1e12}]]
puts $summary "hold_failing $failing_hold"
close $summary
puts "flat timing: $top $mode $corner setup [format %.1f [expr {$setup * 1e12}]] ps, hold [format %.1f [expr {$hold * 1e12}]] ps"
