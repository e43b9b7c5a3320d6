# Control clock ECO and last repairs on the routed top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the extracted wires at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# Report the routed timing before the change
proc eco_summary {stage} {
  set setup [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
  set hold_fast [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0]
  set hold_slow [lindex [find_timing_paths -path_delay min -scenes slow -sort_by_slack] 0]
  set outputs [get_pins -of_objects [get_cells u_ctrl] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells u_ctrl] -filter "direction == input"]
  set control_out [lindex [find_timing_paths -path_delay max -scenes slow -through $outputs -sort_by_slack] 0]
  set control_in [lindex [find_timing_paths -path_delay max -scenes slow -to $inputs -sort_by_slack] 0]
  set control_hold [lindex [find_timing_paths -path_delay min -scenes fast -to $inputs -sort_by_slack] 0]
  puts [format "eco %s: setup slow %.1f, hold fast %.1f, hold slow %.1f, control inputs setup %.1f, control outputs setup %.1f, control inputs hold fast %.1f" \
    $stage [get_property $setup slack] [get_property $hold_fast slack] [get_property $hold_slow slack] \
    [get_property $control_in slack] [get_property $control_out slack] [get_property $control_hold slack]]
  return [get_property $control_in slack]
}
# Worst setup into and out of the control
proc control_setup {} {
  set outputs [get_pins -of_objects [get_cells u_ctrl] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells u_ctrl] -filter "direction == input"]
  set control_in [lindex [find_timing_paths -path_delay max -scenes slow -to $inputs -sort_by_slack] 0]
  set control_out [lindex [find_timing_paths -path_delay max -scenes slow -through $outputs -sort_by_slack] 0]
  return [list [get_property $control_in slack] [get_property $control_out slack]]
}

# Open the rows and start incremental routing before any change
remove_fillers
global_route -start_incremental
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

eco_summary before
report_checks -path_delay max -scene slow -group_path_count 12 -endpoint_path_count 1 -slack_max 0 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1

# Bring the top's own registers to the clock plan, a set time after the
# slices' mean register. The tree builder balances each partition by the
# latest register of its view, so the top's registers land wherever the
# partitions' spread puts them. The flow counts the top's port budgets from
# them, while flat timing counts from the fabric's mean, so a top that is
# early reads its inputs' setup better than it is.
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "eco: no clock arrival at $pin"
  }
  return [expr {[$path arrival] * 1e12}]
}
proc top_clock_sinks {block} {
  set sinks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    dict set sinks "[$inst getName]/CLK" [list [$clock getNet] [string match ICG* [$master getName]]]
  }
  return $sinks
}
proc top_register_mean {block} {
  set times {}
  dict for {pin sink} [top_clock_sinks $block] {
    if {![lindex $sink 1]} {
      lappend times [late_arrival $pin]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc gated {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wbf_slice"} {
    lappend slices [expr {[late_arrival "[$inst getName]/clk"] + $::env(ECO_SLICE_LATENCY) + $::env(ECO_SLICE_OFFSET)}]
  }
}
if {![llength $slices]} {
  error "eco: no slice found"
}
set slice_mean [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]
set target [expr {$slice_mean + $::env(ECO_TOP_PLAN)}]
set unit [$block getDbUnitsPerMicron]
set top_stages 0
for {set round 0} {$round < $::env(ECO_TOP_CLOCK_STAGES)} {incr round} {
  set top_mean [top_register_mean $block]
  puts [format "eco: the top's registers at %.1f ps, the slices' mean at %.1f ps, plan %.1f ps" \
    $top_mean $slice_mean $target]
  if {$top_mean >= $target - $::env(ECO_TOP_PLAN_WINDOW)} {
    break
  }

  # One stage in front of the top's clock sinks on each net of the tree, at
  # their centre; registers behind a gate follow their gate
  set by_net [dict create]
  dict for {pin sink} [top_clock_sinks $block] {
    set net [lindex $sink 0]
    if {![gated $net]} {
      dict lappend by_net [$net getName] $pin
    }
  }
  dict for {net_name pins} $by_net {
    set xs 0
    set ys 0
    foreach pin $pins {
      lassign [[$block findITerm $pin] getAvgXY] found x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $::env(ECO_TOP_CLOCK_CELL) -load_pins [get_pins $pins] \
      -location [list [expr {$xs / $count / double($unit)}] [expr {$ys / $count / double($unit)}]] \
      -buffer_name eco_top_clock_delay -net_name eco_top_clock
    incr top_stages
  }
  estimate_parasitics -placement
}
puts "eco: $top_stages clock delay stages in front of the top's own registers"

# The port budgets count from the top's register nearest the mean clock
# arrival of the top's registers, and the routed top's constraints name
# the one that the flow chose before the stages. Read the constraints
# again, so that the budgets count from the register that sign-off takes
# behind the stages.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco: constraints read again behind the top's clock stages, port budgets from [get_full_name [lindex $::outside end]]"

# Time scan_en against a budget larger by the guard: the ECO's wires and
# its two corners read the path from scan_en into the slices more than
# 20 ps better than sign-off does, which takes the register nearest the
# mean over three corners and its own extraction of the clock tree
set_input_delay {*}$::outside -max [expr {$::scan_enable_budget + $::env(ECO_SCAN_ENABLE_GUARD)}] [get_ports scan_en]
puts "eco: scan_en timed at [expr {$::scan_enable_budget + $::env(ECO_SCAN_ENABLE_GUARD)}] ps"
eco_summary "after the top's clock change"

# Size up the repeaters behind the result valids and the issue channel.
# The top carries each valid from its pin to all five partitions, where it
# enables the slices' clock gates, which take their clock some 180 ps
# before the registers. Repair left chains of small repeaters of 45 to
# 65 ps each on these nets, and flat timing counts the pins' budgets from
# a later reference than this view does, so they missed setup there alone.
set sized 0
set ports {}
foreach pattern $::env(ECO_BROADCAST_PORTS) {
  set found [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]
  if {![llength $found]} {
    error "eco: no port matches $pattern"
  }
  lappend ports {*}$found
}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {[$bterm getNet] eq "NULL"} {
    continue
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^(?:BUFx[0-9]+f?|HB[0-9]xp67)_ASAP7_75t_(R|L|SL)$} $master -> threshold]} {
        continue
      }
      lappend queue [[$inst findITerm Y] getNet]
      if {[$inst getPlacementStatus] eq "FIRM" || [string match port_buffer* [$inst getName]]
          || [string match BUFx\[6-9\]* $master] || [string match BUFx1\[0-9\]* $master] || [string match BUFx24* $master]} {
        continue
      }
      replace_cell [get_cells [$inst getName]] "$::env(ECO_BROADCAST_CELL)_ASAP7_75t_$threshold"
      incr sized
    }
  }
}
estimate_parasitics -placement
puts "eco: $sized repeaters behind [llength $ports] ports sized to $::env(ECO_BROADCAST_CELL)"
eco_summary "after sizing the result valids"

# Find the leaf buffer of the tree that clocks the control. It must drive
# the control's clock pin alone, or the swap would move other registers.
set clock_pin [$block findITerm $::env(ECO_CLOCK_PIN)]
if {$clock_pin eq "NULL"} {
  error "eco: no pin $::env(ECO_CLOCK_PIN)"
}
set leaf_net [$clock_pin getNet]
set leaf ""
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf [$iterm getInst]
  } elseif {$iterm ne $clock_pin} {
    error "eco: [$leaf_net getName] also drives [[$iterm getInst] getName]"
  }
}
if {$leaf eq ""} {
  error "eco: no buffer drives $::env(ECO_CLOCK_PIN)"
}
set leaf_name [$leaf getName]
puts "eco: $leaf_name ([[$leaf getMaster] getName]) drives $::env(ECO_CLOCK_PIN) alone"

# Note the nets that a change of the leaf touches
set touched {}
foreach iterm [$leaf getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
    lappend touched [$iterm getNet]
  }
}

# Repair setup with cells first, so that the control's clock is delayed
# only for what sizing and buffering on the top's wires cannot mend
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -skip_last_gasp
eco_summary "after setup repair, old wires"

# Try the leaf's own cell first, the fastest first, and keep the first that
# brings the issue inputs to the margin
set meeting ""
set latest ""
foreach cell $::env(ECO_CLOCK_CELLS) {
  replace_cell [get_cells $leaf_name] $cell
  lassign [control_setup] inputs outputs
  if {$inputs >= $::env(SETUP_SLACK_MARGIN)} {
    set meeting [list $inputs $outputs [list $cell]]
    break
  }
  if {$latest eq "" || $inputs > [lindex $latest 0]} {
    set latest [list $inputs $outputs [list $cell]]
  }
}
set instances [list $leaf_name]
set moved [list $leaf]
set unit [$block getDbUnitsPerMicron]

# Otherwise put delay stages in front of the control's clock pin, placed
# at the pin
if {$meeting eq ""} {
  set pin_box [$clock_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $unit}]
  set stages {}
  set load_pin $::env(ECO_CLOCK_PIN)
  for {set count 0} {$count < $::env(ECO_DELAY_STAGES)} {incr count} {
    insert_buffer -buffer_cell [lindex $::env(ECO_DELAY_CELLS) 0] -load_pins [get_pins $load_pin] \
      -location [list $x $y] -buffer_name eco_ctrl_clock_delay -net_name eco_ctrl_clock
    set load_iterm [$block findITerm $load_pin]
    set stage ""
    foreach iterm [[$load_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set stage [$iterm getInst]
      }
    }
    if {$stage eq "" || $stage eq $leaf || $stage in $stages} {
      error "eco: no delay stage in front of $load_pin"
    }
    lappend stages $stage
    set load_pin "[$stage getName]/A"
  }
  set moved [concat [list $leaf] $stages]
  foreach stage $stages {
    foreach iterm [$stage getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }

  # Every choice of a cell for each stage, the leaf included
  set choices [list {}]
  foreach cells [concat [list $::env(ECO_CLOCK_CELLS)] [lrepeat [llength $stages] $::env(ECO_DELAY_CELLS)]] {
    set longer {}
    foreach choice $choices {
      foreach cell $cells {
        lappend longer [concat $choice [list $cell]]
      }
    }
    set choices $longer
  }

  # Delay the control's clock by the least that brings the issue inputs to
  # the margin, or by the most where none does. The control's outputs give
  # up that delay, and the repair below takes it back where cells can.
  set latest ""
  set instances [concat [list $leaf_name] [lmap stage $stages {$stage getName}]]
  foreach choice $choices {
    foreach name $instances cell $choice {
      replace_cell [get_cells $name] $cell
    }
    lassign [control_setup] inputs outputs
    if {$inputs >= $::env(SETUP_SLACK_MARGIN) && ($meeting eq "" || $inputs < [lindex $meeting 0])} {
      set meeting [list $inputs $outputs $choice]
    }
    if {$latest eq "" || $inputs > [lindex $latest 0]} {
      set latest [list $inputs $outputs $choice]
    }
  }
}
lassign [expr {$meeting ne "" ? $meeting : $latest}] inputs outputs choice
foreach name $instances cell $choice {
  replace_cell [get_cells $name] $cell
}
puts [format "eco: %s as %s give control inputs %.1f, outputs %.1f" \
  [join $instances ", "] [join $choice ", "] $inputs $outputs]
eco_summary "after the clock change, old wires"

# Repair what the clock change leaves: setup first, then hold, keeping
# every buffer and the logic as it is
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Pad the data inputs of the top's own registers to more hold than the
# rest. Timed flat, the fabric counts the port budgets from the mean clock
# of all its registers, which lies before the top's own registers that this
# hierarchical view counts from, so their port paths need more delay. The
# pad goes at each register's pin, behind any branch to the partitions.
# A pad goes in only while the pin keeps the guard of setup slack, because
# the configuration registers take the issue channel, whose setup is tight.
# Within the guard, one faster pad goes in where it leaves the pads' setup
# floor.
# Where the clock plan's stages leave the top's registers past the plan,
# flat timing counts their port budgets from a clock earlier still by
# that much, so the pads grow with it (revision B's cfg_priority[0]
# missed flat hold by 10.8 ps at 55 ps, 20 ps past the plan).
set top_late [top_register_mean $block]
set ::top_offset [expr {max(0.0, $top_late - $target)}]
set top_margin [expr {$::env(HOLD_SLACK_MARGIN) + $::env(ECO_TOP_HOLD_MARGIN) + $::top_offset}]
set setup_guard [expr {$::env(SETUP_SLACK_MARGIN) + $::env(ECO_TOP_SETUP_GUARD)}]
set registers 0
set padded 0
set guarded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  incr registers
  # The scan enable pin takes scan_en from its port with a budget of 0 too
  foreach term {D SE} {
  if {[$inst findITerm $term] eq "NULL"} {
    continue
  }
  set data_pin [get_pins "[$inst getName]/$term"]
  for {set count 0} {$count < $::env(ECO_TOP_HOLD_STAGES)} {incr count} {
    set slack [get_property $data_pin slack_min]
    if {$slack eq "" || $slack >= $top_margin} {
      break
    }
    set setup [get_property $data_pin slack_max]
    if {$setup eq "" || $setup < $setup_guard} {
      puts [format "eco: %s keeps hold %.1f, setup %.1f is within the guard" [$inst getName] $slack $setup]
      incr guarded

      # Try a faster pad that still leaves the pads' setup floor, slowest first
      if {$setup ne "" && $setup >= $::env(ECO_TOP_FAST_PAD_SETUP)} {
        insert_buffer -buffer_cell [lindex $::env(ECO_TOP_FAST_PADS) 0] -load_pins $data_pin \
          -buffer_name eco_top_hold -net_name eco_top_hold
        set pad [[[$inst findITerm $term] getNet] getFirstOutput]
        set pad_name [[$pad getInst] getName]
        set fitted ""
        foreach cell $::env(ECO_TOP_FAST_PADS) {
          if {$cell ne [[[$pad getInst] getMaster] getName]} {
            replace_cell [get_cells $pad_name] $cell
          }
          estimate_parasitics -placement
          puts [format "eco: %s with a %s pad, hold %.1f, setup %.1f" [$inst getName] $cell \
            [get_property $data_pin slack_min] [get_property $data_pin slack_max]]
          if {[get_property $data_pin slack_max] >= $::env(ECO_TOP_FAST_PAD_SETUP)} {
            set fitted $cell
            break
          }
        }
        if {$fitted ne ""} {
          puts [format "eco: %s padded with %s, hold %.1f, setup %.1f" [$inst getName] $fitted \
            [get_property $data_pin slack_min] [get_property $data_pin slack_max]]
          incr padded
        } else {
          set count [llength [$block getInsts]]
          remove_buffers [get_cells $pad_name]
          if {[llength [$block getInsts]] != $count - 1} {
            error "eco: taking out the pad $pad_name changed [expr {$count - [llength [$block getInsts]]}] instances"
          }
          estimate_parasitics -placement
        }
      }
      break
    }
    set buffer [insert_buffer -buffer_cell [lindex $::env(ECO_DELAY_CELLS) end] -load_pins $data_pin \
      -buffer_name eco_top_hold -net_name eco_top_hold]
    estimate_parasitics -placement
    incr padded
  }
  }
}
if {!$registers} {
  error "eco: no register of the top's own found"
}
puts [format "eco: %d hold buffers on the data and scan enable pins of %d registers of the top's own, to %.1f ps, %d held back by setup" \
  $padded $registers $top_margin $guarded]

# Take out the hold buffers that the routed top does not need. Repair pads
# endpoints that meet hold narrowly, and the stages before this one time
# the top's own registers, which the port budgets count from, up to 90 ps
# late on estimated clock wires, so most of their buffers keep 60 ps or
# more without them here. A buffer goes where every hold path through it,
# less its own delay on the path, keeps the margin of its endpoint at both
# corners: the top's margin into the top's own registers, the repair's
# elsewhere. The buffers are judged one at a time, most spare first.
# Where the top's registers, which the budgets here count from, stand
# after the slices' registers, which flat timing counts from, every other
# hold path keeps that lateness too: revision B's registers on the plan
# (+13.5 ps) lost buffers that flat timing then missed by 5.6 ps at the
# slices' inputs at the fast corner.
set ::partition_lateness [expr {max(0.0, $top_late - $slice_mean)}]
set own_data_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst findITerm D] ne "NULL"} {
    dict set own_data_pins "[$inst getName]/D" 1
    if {[$inst findITerm SE] ne "NULL"} {
      dict set own_data_pins "[$inst getName]/SE" 1
    }
  }
}
proc hold_spare {name own_data_pins top_margin} {
  set output [get_pins $name/Y]
  set spare ""
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -scenes $corner -through $output \
      -group_path_count 1000 -endpoint_path_count 1]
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
        error "eco: the hold path through $name/Y does not pass its output"
      }
      set margin [expr {$::env(HOLD_SLACK_MARGIN) + $::partition_lateness}]
      if {[dict exists $own_data_pins [get_full_name [get_property $path endpoint]]]} {
        set margin $top_margin

        # Keep every buffer into registers that stages made late: flat
        # timing reads them later still at the slow corner than here
        if {$::top_offset > 0} {
          return -1e9
        }
      }
      set left [expr {[get_property $path slack] - $delay - $margin}]
      if {$spare eq "" || $left < $spare} {
        set spare $left
      }
    }
  }
  return $spare
}
set ranked {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set spare [hold_spare [$inst getName] $own_data_pins $top_margin]
    if {$spare ne ""} {
      lappend ranked [list [$inst getName] $spare]
    }
  }
}
set recovered 0
set recovered_nets {}
foreach entry [lsort -real -decreasing -index 1 $ranked] {
  lassign $entry name first
  if {$first < 0} {
    break
  }
  set spare [hold_spare $name $own_data_pins $top_margin]
  if {$spare eq "" || $spare < 0} {
    continue
  }
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  set count [llength [$block getInsts]]
  remove_buffers [get_cells $name]

  # The resizer keeps a buffer in front of a port buffer, which is
  # dont_touch: join its loads to its input net by hand, unless a port
  # hangs on its nets
  if {[llength [$block getInsts]] == $count && [$block findInst $name] ne "NULL"} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$output_net getBTerms]] || [llength [$input_net getBTerms]]} {
      puts "eco: $name stays, a port hangs on its nets"
      continue
    }
    foreach iterm [$output_net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst} {
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $kept
      }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    if {[$output_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$output_net getWire]
    }
    odb::dbNet_destroy $output_net
    set nets [list [$input_net getName]]
  } elseif {[llength [$block getInsts]] != $count - 1 || [$block findInst $name] ne "NULL"} {
    error "eco: removing $name changed [expr {$count - [llength [$block getInsts]]}] instances"
  }
  lappend recovered_nets {*}$nets
  incr recovered
}
estimate_parasitics -placement
puts "eco: $recovered of [llength $ranked] hold buffers taken out, their paths keep the margin without them"
eco_summary "after repair, old wires"

# Collect the cells that repair added, resized or moved, and their nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {$inst ni $moved} {
      lappend moved $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
foreach net_name [lsort -unique $recovered_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
puts "eco: [llength $moved] cells added, resized or moved, [llength $touched] nets to reroute"

# Legalize the changed cells alone, with every other cell locked
set unlocked {}
foreach inst [$block getInsts] {
  if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the nets of every changed cell
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Refill the rows and connect the supplies again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: written $::env(RESULTS_DIR)/6_1_fill.odb"
