# Scan enable tree of a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SCAN_SOURCE)/6_final.spef
}
set block [ord::get_db_block]

# Walk the tree from the port through buffers and inverters
set port [$block findBTerm scan_en]
set queue [list [$port getNet]]
set nets 0
set repeaters 0
set largest 0
set largest_net ""
set loads {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  incr nets
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr repeaters
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$fanout > $largest} {
    set largest $fanout
    set largest_net [$net getName]
  }
}

# Count the scan enable pins that the tree should reach
set scan_pins 0
set gate_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_pins
  } elseif {[string match ICG* $master]} {
    incr gate_pins
  }
}
set reached_scan 0
set reached_gate 0
set macro_pins 0
set worst_slew 0.0
set worst_load ""
foreach load $loads {
  set inst [$block findInst [file dirname $load]]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr reached_scan
  } elseif {[string match ICG* $master]} {
    incr reached_gate
  } elseif {[[$inst getMaster] isBlock]} {
    incr macro_pins
  }
  set slew [get_property [get_pins $load] slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_load $load
  }
}

puts "scan enable: $nets nets, $repeaters buffers, largest fanout $largest on $largest_net"
puts "scan enable: reaches $reached_scan of $scan_pins scan flops, $reached_gate of $gate_pins clock gates, $macro_pins partition pins, [llength $loads] loads"
puts [format "scan enable: worst slew at a load %.1f ps at %s" $worst_slew $worst_load]
