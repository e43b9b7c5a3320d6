# Control clock ECO on the routed top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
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
  set control_hold [lindex [find_timing_paths -path_delay min -scenes fast -to $inputs -sort_by_slack] 0]
  puts [format "eco %s: setup slow %.1f, hold fast %.1f, hold slow %.1f, control outputs setup %.1f, control inputs hold fast %.1f" \
    $stage [get_property $setup slack] [get_property $hold_fast slack] [get_property $hold_slow slack] \
    [get_property $control_out slack] [get_property $control_hold slack]]
}
eco_summary before
report_checks -path_delay max -scene slow -group_path_count 12 -endpoint_path_count 1 -slack_max 0 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1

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

# Delay the control's clock by a smaller leaf buffer. The issue inputs
# gain setup at the control and its outputs give up the same amount,
# and they have over 130 ps of it.
set touched {}
foreach iterm [$leaf getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
    lappend touched [$iterm getNet]
  }
}
replace_cell [get_cells $leaf_name] $::env(ECO_CLOCK_CELL)
eco_summary "after the swap, old wires"

# Add a delay stage in front of the control's clock pin, placed at the pin,
# where the smaller leaf alone does not delay the clock enough
set moved [list $leaf]
set swap_setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
if {$swap_setup >= $::env(ECO_SETUP_MARGIN)} {
  puts "eco: setup $swap_setup ps after the swap, no delay stage needed"
} elseif {$::env(ECO_DELAY_CELL) ne ""} {
  set unit [$block getDbUnitsPerMicron]
  set pin_box [$clock_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $unit}]
  insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [get_pins $::env(ECO_CLOCK_PIN)] \
    -location [list $x $y] -buffer_name eco_ctrl_clock_delay -net_name eco_ctrl_clock
  set delay [[$clock_pin getNet] getITerms]
  foreach iterm $delay {
    if {[$iterm isOutputSignal]} {
      set stage [$iterm getInst]
    }
  }
  if {![info exists stage] || $stage eq $leaf} {
    error "eco: no delay stage in front of $::env(ECO_CLOCK_PIN)"
  }
  lappend moved $stage
  foreach iterm [$stage getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
  set touched [lsort -unique $touched]
  puts "eco: [$stage getName] ($::env(ECO_DELAY_CELL)) now drives $::env(ECO_CLOCK_PIN)"
  eco_summary "after the delay stage, old wires"
}

# Open the rows for the swapped cell
remove_fillers
global_route -start_incremental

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

# Reroute the nets on the swapped cell's pins
foreach net $touched {
  puts "eco: rerouting [$net getName]"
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
