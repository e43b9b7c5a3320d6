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

  # Feed the new buffer from the leaf's own input, so that the SRAM takes
  # its clock with the flops of the leaf and not one buffer after them
  set sram_net [[$inst findITerm [lindex [dict get $sram_leaf_pins $name] 0]] getNet]
  foreach iterm [$sram_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set sram_buffer [$iterm getInst]
    }
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer_input [$sram_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $parent
  puts "clock tree: $name clocked through [$sram_buffer getName] ($::env(SRAM_CLOCK_BUFFER)) from [$parent getName]"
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
