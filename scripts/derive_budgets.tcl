# Partition minimum budgets

set level $::env(BUDGET_LEVEL)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_OUT)
file mkdir [file dirname $out]
puts "budgets: $level, mode $mode, corner $corner"

# Read the libraries of the corner
foreach library $::env(BUDGET_LIBS) {
  read_liberty $library
}

# Link the netlists
foreach netlist $::env(BUDGET_NETLISTS) {
  puts "budgets: reading $netlist"
  read_verilog $netlist
}
link_design $level

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

# Read each level's parasitics at its instances
foreach {path spef} $::env(BUDGET_SPEFS) {
  puts "budgets: reading $spef at [expr {$path eq "." ? "the top" : $path}]"
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Earliest or latest arrival in ps of a rise or fall at a pin, "" where none
proc arrival {pin transition side} {
  set found ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "min" && $time < $found) || ($side eq "max" && $time > $found)} {
      set found $time
    }
  }
  return $found
}

# Hold slack in ps of a rise or fall at a pin, "" where no check lies behind it
proc hold_slack {pin transition} {
  set slack [get_property $pin slack_min_$transition]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Leaf pins and top ports on the net of a pin, split by whether their names start with prefix
proc neighbours {pin prefix} {
  set found {inside {} outside {}}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other eq $pin || (![$other is_leaf] && ![$other is_top_level_port])} {
      continue
    }
    set side [expr {[string equal -length [string length $prefix] $prefix [get_full_name $other]] ? "inside" : "outside"}]
    dict lappend found $side $other
  }
  $pins finish
  return $found
}

# Rising clock arrival at a reference pin, early and late
proc reference_clock {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "budgets: no reference pin $name"
  }
  set early [arrival $pin rise min]
  set late [arrival $pin rise max]
  if {$early eq "" || $late eq ""} {
    error "budgets: no rising clock at the reference pin $name"
  }
  return [list $pin $early $late]
}

proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.2f $value]}]
}

# Time in ps after an origin, "-" where there is none
proc since {time origin} {
  return [expr {$time eq "" ? "-" : [format %.2f [expr {$time - $origin}]]}]
}

set result [open $out.new w]
puts $result "# level $level mode $mode corner $corner"
set written 0

if {$level ne "wbf"} {
  # Find the partition's reference clock
  sta::worst_slack_cmd min
  lassign [reference_clock $::env(BUDGET_REFERENCE)] reference early late
  puts $result "reference [get_full_name $reference] [ps $early] [ps $late]"

  # Start every input at the reference's early clock, so that the arrivals at the first
  # cells inside give what the driving cell and the wire add behind the input delay.
  # A delay with the same clock and edge replaces the one from the mean arrival.
  set clock_ports [lmap source [get_property [get_clocks clk] sources] {get_full_name $source}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set_input_delay -min 0 -clock clk -reference_pin $reference $inputs
  sta::worst_slack_cmd min

  # Write each input's first cells and each output's earliest arrival
  foreach port [concat $inputs [all_outputs]] {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      foreach load [dict get [neighbours $pin ""] inside] {
        if {[$load is_load]} {
          puts $result "entry $name [get_full_name $load] [since [arrival $load rise min] $early] [since [arrival $load fall min] $early]"
        }
      }
    } else {
      puts $result "exit $name [since [arrival $pin rise min] $early] [since [arrival $pin fall min] $early]"
    }
    incr written
  }
} else {
  # The flat top: arrivals at the first cells inside each partition input, and the
  # worst hold slack of the paths through each partition output
  set hold [sta::worst_slack_cmd min]
  puts [format "budgets: worst hold slack %.1f ps" [expr {$hold * 1e12}]]
  set partitions $::env(BUDGET_PARTITIONS)
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $partitions $master]} {
      continue
    }
    set instance [get_full_name $cell]
    set prefix "$instance/"
    lassign [dict get $partitions $master] reference_name uncertainty
    lassign [reference_clock "$prefix$reference_name"] reference early late
    puts $result "reference $instance $master [get_full_name $reference] [ps $early] [ps $late] $uncertainty"

    foreach pin [get_pins -of_objects $cell] {
      set name [string range [get_full_name $pin] [string length $prefix] end]
      if {$name eq "clk"} {
        continue
      }
      set near [neighbours $pin $prefix]
      incr written

      # Input: timed where a hold check lies behind one of its loads
      if {[get_property $pin direction] eq "input"} {
        set checked ""
        set lines {}
        foreach load [dict get $near inside] {
          if {![$load is_load]} {
            continue
          }
          set rise [arrival $load rise min]
          set fall [arrival $load fall min]
          foreach transition {rise fall} {
            set slack [hold_slack $load $transition]
            if {$slack ne "" && ($checked eq "" || $slack < $checked)} {
              set checked $slack
            }
          }
          set inner [string range [get_full_name $load] [string length $prefix] end]
          lappend lines "load $instance $name $inner [ps $rise] [ps $fall]"
        }
        if {$checked eq "" || ![llength $lines]} {
          puts $result "in $instance $name untimed"
          continue
        }
        set drivers {}
        foreach driver [dict get $near outside] {
          if {[$driver is_driver]} {
            lappend drivers [get_full_name $driver]
          }
        }
        puts $result "in $instance $name [ps $checked] [expr {[llength $drivers] ? [join $drivers ,] : "-"}]"
        puts $result [join $lines "\n"]
        continue
      }

      # Output: the worst hold slack of each transition over the loads beyond the pin
      set worst {rise "" fall ""}
      set worst_load ""
      foreach load [dict get $near outside] {
        if {![$load is_load]} {
          continue
        }
        foreach transition {rise fall} {
          set slack [hold_slack $load $transition]
          if {$slack ne "" && ([dict get $worst $transition] eq "" || $slack < [dict get $worst $transition])} {
            dict set worst $transition $slack
            set worst_load [get_full_name $load]
          }
        }
      }
      if {$worst_load eq ""} {
        puts $result "out $instance $name untimed"
      } else {
        puts $result "out $instance $name [ps [dict get $worst rise]] [ps [dict get $worst fall]] $worst_load"
      }
    }
  }
}
close $result
if {$written == 0} {
  error "budgets: no partition pin found"
}
file rename -force $out.new $out
puts "budgets: $written pins written to $out"
