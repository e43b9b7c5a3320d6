# Placement gate

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set failures 0

# Read the level's own constraints again, so that names which match nothing show
read_sdc $::env(GATE_SDC)

# Count endpoints that no constraint reaches
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  puts $report
  puts "placed gate: FAIL unconstrained endpoints"
  incr failures
} else {
  puts "placed gate: every endpoint is constrained"
}

# Check clocks, loops and generated clocks as the timer sees them
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  puts $report
  puts "placed gate: FAIL clock or loop setup"
  incr failures
} else {
  puts "placed gate: clocks and loops are clean"
}

# Hold every macro inside the core, placed and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "placed gate: FAIL macro $name is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "placed gate: FAIL macro $name lies outside the core"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      puts "placed gate: FAIL macros $name and [$other getName] overlap"
      incr failures
    }
  }
}
puts "placed gate: [llength $macros] macros checked"

# Find supply pins left without a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "placed gate: supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "placed gate: FAIL $open_supplies supply pins unconnected"
  incr failures
} else {
  puts "placed gate: every supply pin is connected"
}

# Check each supply net's grid
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      puts "placed gate: FAIL grid of [$net getName]: $message"
      incr failures
    } else {
      puts "placed gate: grid of [$net getName] is connected"
    }
  }
}

if {$failures > 0} {
  error "placed gate: $failures failures"
}
puts "placed gate: PASS"
