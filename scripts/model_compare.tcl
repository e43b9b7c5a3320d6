# Port slacks of a level, flat or as its timing model

set top $::env(COMPARE_TOP)
set side $::env(COMPARE_SIDE)
set out $::env(COMPARE_OUT)
file mkdir [file dirname $out]
puts "model compare: $top $side, constraints $::env(COMPARE_SDC)"

# Check the inputs before the long reads
set inputs [concat $::env(COMPARE_LIBS) $::env(COMPARE_NETLISTS) $::env(COMPARE_SDC)]
if {$side eq "flat"} {
  foreach {module spef} $::env(COMPARE_SPEFS) {
    lappend inputs $spef
  }
} elseif {$side eq "model"} {
  lappend inputs $::env(COMPARE_MODEL)
} else {
  error "model compare: side '$side' is neither flat nor model"
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    error "model compare: $file is missing or empty"
  }
}

# Read the corner's cell and SRAM libraries
foreach library $::env(COMPARE_LIBS) {
  read_liberty $library
}

# Stand the model in a netlist of one instance with the ports of the
# routed top, so that the constraints find the same ports
proc port_declarations {netlist top} {
  set channel [open $netlist]
  set inside 0
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp "^\\s*module\\s+$top\\M" $line]
    } elseif {[regexp {^\s*endmodule} $line]} {
      break
    } elseif {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?([^;]+);} $line -> kind range names]} {
      foreach name [split $names ,] {
        lappend declarations $kind [string trim $range] [string trim $name]
      }
    }
  }
  close $channel
  if {!$inside} {
    error "model compare: no module $top in $netlist"
  }
  if {![llength $declarations]} {
    error "model compare: module $top in $netlist declares no ports"
  }
  return $declarations
}

if {$side eq "model"} {
  set model_file $::env(COMPARE_MODEL)
  read_liberty $model_file
  set cell [get_lib_cells -quiet */$top]
  if {$cell eq ""} {
    error "model compare: $model_file has no cell $top"
  }
  set declarations [port_declarations [lindex $::env(COMPARE_NETLISTS) 0] $top]
  set wrapper $out.wrapper.v
  set channel [open $wrapper w]
  puts $channel "// One instance of the timing model of $top, written by scripts/model_compare.tcl"
  puts $channel "module model_$top ([join [lmap {kind range name} $declarations {set name}] {, }]);"
  foreach {kind range name} $declarations {
    puts $channel "  $kind $range $name;"
  }
  puts $channel "  $top u_model ([join [lmap {kind range name} $declarations {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  puts "model compare: [expr {[llength $declarations] / 3}] port declarations into $wrapper"
  read_verilog $wrapper
  set design model_$top
} else {
  foreach netlist $::env(COMPARE_NETLISTS) {
    puts "model compare: reading $netlist"
    read_verilog $netlist
  }
  set design $top
}

# Link, and stop on any cell that no library or netlist defines
link_design $design
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} {
  error "model compare: [llength $unlinked] instances are not linked: [join [lrange $unlinked 0 9] {, }]"
}
puts "model compare: linked $design, [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of the top and of every instance of each partition
if {$side eq "flat"} {
  foreach {module spef} $::env(COMPARE_SPEFS) {
    if {$module eq "."} {
      puts "model compare: reading $spef at the top"
      read_spef $spef
      continue
    }
    set instances [get_cells -quiet * -filter "ref_name == $module"]
    if {![llength $instances]} {
      error "model compare: $design has no instance of $module for $spef"
    }
    foreach instance $instances {
      puts "model compare: reading $spef at [get_full_name $instance]"
      read_spef -path [get_full_name $instance] $spef
    }
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers.*Found ([0-9]+) partially unannotated drivers} $annotation -> unannotated partial]} {
    error "model compare: no parasitic annotation summary to read"
  }
  if {$unannotated > 0 || $partial > 0} {
    puts $annotation
    error "model compare: $unannotated drivers have no extracted wires and $partial have them in part"
  }
  puts "model compare: every driver has extracted wires"
}

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

# Lift the mode's exceptions from ports that the model must still time.
# Function mode false-paths scan_in, yet the views carry its checks for
# the SoC's shift timing, so both sides time it here at the function clock.
set lifted_ports {}
foreach pattern [expr {[info exists ::env(COMPARE_LIFTED)] ? $::env(COMPARE_LIFTED) : ""}] {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    error "model compare: no port matches $pattern, whose exceptions were to be lifted"
  }
  unset_path_exceptions -from $ports
  unset_path_exceptions -to $ports
  lappend lifted_ports {*}[lmap port $ports {get_full_name $port}]
}
if {[llength $lifted_ports]} {
  puts "model compare: exceptions lifted at [llength $lifted_ports] ports"
}

# Find the register that the port budgets count from, and its clock
# arrival, late for setup and early for hold
write_sdc -digits 6 $out.sdc
set channel [open $out.sdc]
set written [read $channel]
close $channel
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $written]]
if {[llength $references] > 1} {
  error "model compare: the port budgets count from [llength $references] reference pins"
}
set reference "none"
set reference_late 0.0
set reference_early 0.0
if {[llength $references]} {
  regexp {\{([^\}]+)\}} [lindex $references 0] -> reference
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $reference] vertices] 0]
  foreach side_name {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side_name]
    if {$path eq "NULL" || $path eq ""} {
      error "model compare: no clock arrives at the reference pin $reference"
    }
    set arrival($side_name) [sta::time_sta_ui [$path arrival]]
  }
  set reference_late $arrival(max)
  set reference_early $arrival(min)
}
puts [format "model compare: budgets count from %s, %.3f ps late, %.3f ps early" $reference $reference_late $reference_early]

# Worst setup and hold slack at every port but the clock
proc slack_text {value} {
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

set clock_ports [get_full_name [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]]
set channel [open $out.ports w]
puts $channel "# Port slacks in ps, written by scripts/model_compare.tcl"
puts $channel "top $top"
puts $channel "side $side"
puts $channel "reference $reference"
puts $channel [format "reference_late_ps %.3f" $reference_late]
puts $channel [format "reference_early_ps %.3f" $reference_early]
set counted 0
set timed 0
set constant 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  # A port held by case analysis has no paths, whatever slack its vertex shows
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    puts $channel "port $name [get_property $port direction] none none"
    incr constant
    incr counted
    continue
  }
  set setup [slack_text [get_property $port slack_max]]
  set hold [slack_text [get_property $port slack_min]]
  puts $channel "port $name [get_property $port direction] $setup $hold"
  incr counted
  if {$setup ne "none" || $hold ne "none"} {
    incr timed
  }
}
close $channel
puts "model compare: $counted ports, $timed of them timed and $constant held constant, in $out.ports"

# Stop where a lifted port is still untimed on hold
foreach name $lifted_ports {
  if {[slack_text [get_property [get_ports $name] slack_min]] eq "none"} {
    error "model compare: $name has no hold check after its exceptions were lifted"
  }
}
if {$timed == 0} {
  error "model compare: no port is timed"
}
