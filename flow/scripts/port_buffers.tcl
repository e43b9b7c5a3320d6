# Port buffers beside their pins

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set ::port_width [$master getWidth]
set skip $::env(PORT_BUFFER_SKIP)
set ::port_depth $::env(PORT_BUFFER_ROWS)
lassign [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x0 die_y0 die_x1 die_y1

# Collect the rows and what already stands in them
set ::port_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::port_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::port_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::port_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set ::port_taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::port_row_height} {
    dict lappend ::port_taken $y [list [$box xMin] [$box xMax]]
  }
}

proc free_at {y x0 x1} {
  if {![dict exists $::port_taken $y]} {
    return 1
  }
  foreach span [dict get $::port_taken $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# Find the nearest free spot to a point, within the given rows
proc nearest_spot {x y} {
  set best {}
  set best_cost 0
  foreach row $::port_rows {
    lassign $row row_x0 row_y row_x1 orient
    set dy [expr {abs($row_y + $::port_row_height / 2 - $y)}]
    if {$dy > $::port_depth * $::port_row_height || ($best ne "" && $dy > $best_cost)} {
      continue
    }
    set site [expr {round(($x - $::port_width / 2 - $row_x0) / double($::port_site_width))}]
    for {set step 0} {$step < 400} {incr step} {
      set offset [expr {($step % 2) ? -(($step + 1) / 2) : $step / 2}]
      set left [expr {$row_x0 + ($site + $offset) * $::port_site_width}]
      set cost [expr {$dy + abs($left + $::port_width / 2 - $x)}]
      if {$best ne "" && $cost >= $best_cost} {
        if {abs($offset) * $::port_site_width > $best_cost} {
          break
        }
        continue
      }
      if {$left < $row_x0 || $left + $::port_width > $row_x1} {
        continue
      }
      if {[free_at $row_y $left [expr {$left + $::port_width}]]} {
        set best [list $left $row_y $orient]
        set best_cost $cost
        break
      }
    }
  }
  return $best
}

# Signal ports that meet more than one buffer's pin
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set skipped 0
  foreach pattern $skip {
    if {[string match $pattern $name]} {
      set skipped 1
    }
  }
  if {$skipped} {
    continue
  }
  set driver_is_tie 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set driver_is_tie 1
    }
  }
  if {!$driver_is_tie} {
    lappend ports $bterm
  }
}

# Insert a buffer on each and place it at the pin
set placed 0
set unplaced {}
foreach bterm $ports {
  set name [$bterm getName]
  set outer [$bterm getNet]
  set clean [regsub -all {[^A-Za-z0-9_]} $name _]
  set inner [odb::dbNet_create $block "port_net_$clean"]
  set buffer [odb::dbInst_create $block $master "port_buffer_$clean"]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }

  # Stand one row inside the edge next to the pin
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set spot [nearest_spot $x $y]
  if {$spot eq ""} {
    lappend unplaced $name
    continue
  }
  lassign $spot left row_y orient
  $buffer setOrient $orient
  $buffer setLocation $left $row_y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  dict lappend ::port_taken $row_y [list $left [expr {$left + $::port_width}]]
  incr placed
}
global_connect
puts "port buffers: [llength $ports] inserted, $placed placed beside their pins"
if {[llength $unplaced]} {
  error "port buffers: no free site near [llength $unplaced] pins, [lindex $unplaced 0] first"
}
