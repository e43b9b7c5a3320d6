# Timing repair behind the clock tree

set block [ord::get_db_block]

# Nets of a clock tree, below a root net through buffers, that drive
# register clock pins
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Centre of a net's driver
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Hang each SRAM clock pin on the leaf of its register tree nearest to it
set sram_leaf_pins [dict create]
set sram_leaf [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin root_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $root_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    set place [driver_place $leaf]
    if {![llength $place]} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no register leaf below $root_name for $name/$pin"
  }
  $iterm connect $best
  dict lappend sram_leaf_pins $name $pin
  dict set sram_leaf $name $best
  puts [format "clock tree: %s/%s on %s, driver %.1f um away" $name $pin [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Give each SRAM a clock buffer of its own at its clock pins. The two pins
# load 50 fF, and hung straight on a leaf they took its flops to 100 ps of
# clock slew at the typical corner, against the sign-off's 60 ps.
set unit [$block getDbUnitsPerMicron]
foreach name [dict keys $sram_leaf_pins] {
  set inst [$block findInst $name]
  set leaf [dict get $sram_leaf $name]
  set pins {}
  foreach pin [dict get $sram_leaf_pins $name] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $leaf} {
      $iterm disconnect
      $iterm connect $leaf
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [get_pins "$name/$pin"]
  }
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $pins \
    -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
    -buffer_name sram_clock -net_name sram_clock
}
estimate_parasitics -placement

# Late clock arrival at a pin, in ps
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Nets of a clock tree below a root net through its buffers, with the
# buffer that drives each
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $inst]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Feed each SRAM's clock buffer from the tree level that clocks the
# registers writing it. Hung on its nearest leaf, a SRAM took its clock up
# to two levels after those registers, and its inputs paid for the skew in
# hold buffers. The level is found by the registers' mean late arrival,
# among the tree's nets within reach of the SRAM.
set reach [expr {[info exists ::env(SRAM_CLOCK_REACH)] ? $::env(SRAM_CLOCK_REACH) : 60}]
foreach name [dict keys $sram_leaf_pins] {
  set inst [$block findInst $name]
  set first_pin [lindex [dict get $sram_leaf_pins $name] 0]
  set sram_net [[$inst findITerm $first_pin] getNet]
  foreach iterm [$sram_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set sram_buffer [$iterm getInst]
    }
  }
  set buffer_input [$sram_buffer findITerm A]
  set leaf [dict get $sram_leaf $name]
  set root [$block findNet [lindex [lsearch -inline -index 0 $::sram_clock_pins $name] 2]]

  # Registers that write the SRAM's inputs, and their mean clock
  set data_pins [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
  set data_pins [lsearch -all -inline -not -glob [lmap pin $data_pins {get_full_name $pin}] "*clk"]
  set writers {}
  foreach cell [get_fanin -to [get_pins $data_pins] -flat -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {[llength $clock_pin]} {
      lappend writers [lindex $clock_pin 0]
    }
  }
  if {![llength $writers]} {
    error "clock tree: no register writes $name"
  }
  set arrivals [lsearch -all -inline -not [lmap pin $writers {clock_arrival $pin}] ""]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Delay of the SRAM's own buffer, from its first feed at the leaf
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_output [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set buffer_delay [expr {[clock_arrival [get_pins "$name/$first_pin"]] - [clock_arrival $leaf_output]}]

  # Pick the tree net whose arrival, one buffer on, comes nearest the target
  lassign [$buffer_input getAvgXY] found x y
  set best ""
  foreach entry [tree_nets $root] {
    lassign $entry net driver
    if {[string match sram_clock* [$driver getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($unit)}]
    if {$distance > $reach} {
      continue
    }
    set output [get_pins "[$driver getName]/Y"]
    set arrival [clock_arrival $output]
    if {$arrival eq ""} {
      continue
    }
    set miss [expr {abs($arrival + $buffer_delay - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "clock tree: no net of the tree within $reach um of $name"
  }
  $buffer_input disconnect
  $buffer_input connect $best
  puts [format "clock tree: %s clocked through %s (%s) from %s, %.1f ps against its %d writers' %.1f ps" \
    $name [$sram_buffer getName] $::env(SRAM_CLOCK_BUFFER) [$best getName] [expr {$best_arrival + $buffer_delay}] \
    [llength $writers] $target]
}

# Stitch the chains again by clock leaf, since a hop between two leaves
# pays their skew in hold buffers. A level whose chains keep their order
# by name keeps its stitch.
if {!([info exists ::env(SCAN_STITCH_ORDER)] && $::env(SCAN_STITCH_ORDER) eq "name")} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
}

# Read the constraints again against the built tree, so that the port
# budgets count from the registers' mean clock arrival. The zero latency
# that held the ideal clock is taken off first.
set ::clock_tree_built 1
unset_clock_latency [all_clocks]
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Hold the output ports to the slew limit of the cells that receive them,
# so that a long wire to a port gets repeaters. The ports carry no limit
# of their own, and a scan output 141 um from its last flop reached the
# top at 547 ps.
set_max_transition 320 [all_outputs]
repair_design_helper

# Repair setup at the slow corner and hold at the fast one
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
