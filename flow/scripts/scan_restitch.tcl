# Scan chain stitch by clock leaf

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set leaf_band [expr {[info exists ::env(SCAN_LEAF_BAND)] ? $::env(SCAN_LEAF_BAND) : 15} * $unit]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Buffers and inverters that repair may have put on a chain's links
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan input pin reached from a net, through buffers and inverters
proc next_scan_input {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        return $iterm
      }
      if {[string match scan_out_buffer* [$inst getName]]} {
        return $iterm
      }
      if {[is_buffer $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return ""
}

# Output port reached from a net, through buffers
proc port_after {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "scan restitch: no output port behind [$net getName]"
}

# Walk every chain from its scan input port to the buffer at its scan output
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set input [next_scan_input [$bterm getNet]]
  if {$input eq "" || [[$input getMTerm] getName] ne "SI"} {
    continue
  }
  set start [$input getNet]
  set flops {}
  while {[[$input getMTerm] getName] eq "SI"} {
    set flop [$input getInst]
    lappend flops $flop
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      error "scan restitch: [$flop getName] ends chain $bit with no scan output"
    }
    set input [next_scan_input [$output getNet]]
    if {$input eq ""} {
      error "scan restitch: chain $bit stops at [$flop getName]"
    }
  }
  lappend chains [list $bit $start $flops [$input getInst]]
}
set chains [lsort -integer -index 0 $chains]
if {![llength $chains]} {
  error "scan restitch: no chain found from a scan input port"
}

# Count the hops between clock leaves
proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
proc crossings {order} {
  set count 0
  set previous ""
  foreach flop $order {
    set leaf [leaf_of $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# Group every chained flop by its clock leaf
set total 0
set before 0
set leaves [dict create]
foreach chain $chains {
  lassign $chain bit start flops
  incr total [llength $flops]
  incr before [crossings $flops]
  foreach flop $flops {
    dict lappend leaves [leaf_of $flop] $flop
  }
}
set groups {}
dict for {leaf members} $leaves {
  set xs 0
  set ys 0
  foreach flop $members {
    lassign [centre $flop] x y
    incr xs $x
    incr ys $y
  }
  lappend groups [list $leaf [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}] $members]
}

# Share the leaves out west to east, one slab a chain, equal in flop count
set groups [lsort -integer -index 1 $groups]
set per_chain [expr {int(ceil($total / double([llength $chains])))}]
set shares {}
set share {}
set count 0
foreach group $groups {
  lassign $group leaf x y members
  while {[llength $members]} {
    set room [expr {$per_chain - $count}]
    set taken [lrange $members 0 [expr {$room - 1}]]
    set members [lrange $members $room end]
    lappend share [list $leaf $x $y $taken]
    incr count [llength $taken]
    if {$count == $per_chain && [llength $shares] < [llength $chains] - 1} {
      lappend shares $share
      set share {}
      set count 0
    }
  }
}
lappend shares $share

# Order leaf groups in bands, alternating direction
proc serpentine {groups band northward} {
  set bands {}
  foreach group $groups {
    dict lappend bands [expr {[lindex $group 2] / $band}] $group
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$northward} {
    set order [lreverse $order]
  }
  set ordered {}
  set westward 0
  foreach key $order {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {$westward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set westward [expr {!$westward}]
  }
  return $ordered
}

# Order a leaf's flops by nearest neighbour from a point
proc nearest_order {members x y} {
  set left $members
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $left {
      lassign [centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend ordered $flop
    set left [lreplace $left $best $best]
    lassign [centre $flop] x y
  }
  return $ordered
}

# Stitch each chain anew: north through the slab's west half and back
# south through its east half, leaf after leaf
set old_nets {}
set after 0
set index 0
foreach chain $chains share $shares {
  lassign $chain bit start flops end_buffer
  if {![llength $share]} {
    error "scan restitch: no flops left for chain $bit"
  }
  set share [lsort -integer -index 1 $share]
  set half [expr {[llength $share] / 2}]
  set ordered_groups [concat [serpentine [lrange $share 0 [expr {$half - 1}]] $leaf_band 1] \
    [serpentine [lrange $share $half end] $leaf_band 0]]
  lassign [[[lindex $flops 0] findITerm SI] getAvgXY] found x y
  set order {}
  foreach group $ordered_groups {
    set members [nearest_order [lindex $group 3] $x $y]
    lappend order {*}$members
    lassign [centre [lindex $members end]] x y
  }

  set previous $start
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set end_input [$end_buffer findITerm A]
  lappend old_nets [$end_input getNet]
  $end_input disconnect
  $end_input connect $previous
  incr after [crossings $order]
  puts "scan stitch: chain $index from scan_in\[$bit\] to [port_after [[$end_buffer findITerm Y] getNet]], [llength $order] flops, [crossings $order] leaf crossings"
  incr index
}

# Remove buffers that fed only the old links
set removed 0
foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [expr {[llength [$net getITerms]] - ([driver_of $net] ne "" ? 1 : 0)}]
    set driver [driver_of $net]
    if {$loads > 0 || $driver eq "" || ![is_buffer $driver]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}
puts "scan stitch: $total flops in [llength $chains] chains, leaf crossings $before before and $after after, $removed buffers removed"
