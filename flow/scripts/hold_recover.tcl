# Hold buffers that the global route's wires no longer need
#
# Hold repair adds buffers from the estimates of its stage, and a later
# stage with other wires and clock arrivals finds many of them unneeded:
# on the release 1.1 slice, 302 of 777 hold buffers stood on paths that
# kept 10 ps or more of hold slack at both corners without any of them.
# Once the repair after global route has run, a hold buffer is taken out
# where every hold path through it, less the buffer's own delay on that
# path, keeps the repair's margin at each corner. The buffers are judged
# one at a time, from the one with most to spare, with the timing updated
# after each removal, so a chain loses only what it does not need. Setup
# only gains where a buffer goes.

set ::recover_margin $::env(HOLD_SLACK_MARGIN)
set ::recover_corners $::env(CORNERS)
set ::recover_block [ord::get_db_block]

# Hold buffers by name, as the repair names them
proc recover_hold_buffers {} {
  set names {}
  foreach inst [$::recover_block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match "*x*_ASAP7_75t_*" [$master getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Hold slack that a buffer leaves at the worst corner once taken out: the
# worst hold path through its output at each corner, less its own delay on
# that path. Empty where no constrained path runs through it.
proc recover_spare {name} {
  set output [get_pins $name/Y]
  set spare ""
  foreach corner $::recover_corners {
    set paths [find_timing_paths -path_delay min -scenes $corner -through $output \
      -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      set previous ""
      set delay ""
      foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        if {[get_full_name [get_property $point pin]] eq "$name/Y"} {
          set delay [expr {$arrival - $previous}]
          break
        }
        set previous $arrival
      }
      if {$delay eq ""} {
        error "hold recovery: the path through $name/Y does not pass its output"
      }
      set left [expr {[get_property $path slack] - $delay}]
      if {$spare eq "" || $left < $spare} {
        set spare $left
      }
    }
  }
  return $spare
}

estimate_parasitics -global_routing
set before [recover_hold_buffers]
puts "hold recovery: [llength $before] hold buffers, margin $::recover_margin at corners $::recover_corners"

# Order by what each has to spare now, most first
set ranked {}
foreach name $before {
  set spare [recover_spare $name]
  if {$spare eq ""} {
    puts "hold recovery: $name is on no constrained hold path and stays"
    continue
  }
  lappend ranked [list $name $spare]
}
set ranked [lsort -real -decreasing -index 1 $ranked]

global_route -start_incremental
set removed 0
foreach entry $ranked {
  lassign $entry name first
  if {$first < $::recover_margin} {
    break
  }
  # Judge it again against the timing left by the removals before it
  set spare [recover_spare $name]
  if {$spare eq "" || $spare < $::recover_margin} {
    continue
  }
  set inst [$::recover_block findInst $name]
  if {$inst eq "NULL"} {
    error "hold recovery: $name has gone"
  }
  set count [llength [$::recover_block getInsts]]
  remove_buffers [get_cells $name]
  if {[llength [$::recover_block getInsts]] != $count - 1 || [$::recover_block findInst $name] ne "NULL"} {
    error "hold recovery: removing $name changed [expr {$count - [llength [$::recover_block getInsts]]}] instances"
  }
  incr removed
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "hold recovery: removed $removed of [llength $before] hold buffers, [expr {[llength $before] - $removed}] left"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
