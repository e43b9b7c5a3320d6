# Scan chain stitch by location

set block [ord::get_db_block]
set row_band [expr {[info exists ::env(SCAN_ROW_BAND)] ? $::env(SCAN_ROW_BAND) : 10}]
set band_height [expr {$row_band * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Driver of a net, if it is a tie cell or buffers and inverters behind one
proc constant_driver {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Remove cells that drive nothing once scan_out is taken off them
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Find the chain ports that no logic uses yet
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$direction eq "in"} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chain_inputs [list $bit $bterm]
    }
  } elseif {$net eq "NULL" || [constant_driver $net] ne ""} {
    lappend chain_outputs [list $bit $bterm]
  }
}
set chain_inputs [lsort -integer -index 0 $chain_inputs]
set chain_outputs [lsort -integer -index 0 $chain_outputs]
set chains [llength $chain_inputs]
if {$chains == 0 || $chains != [llength $chain_outputs]} {
  error "scan stitch: $chains free scan inputs against [llength $chain_outputs] free scan outputs"
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} {
  error "scan stitch: [llength $flops] scan flops for $chains chains"
}

# Cut the die into one vertical slab per chain, equal in flop count. A
# level whose few flops must keep one order wherever they are placed takes
# them by name instead.
set by_name [expr {[info exists ::env(SCAN_STITCH_ORDER)] && $::env(SCAN_STITCH_ORDER) eq "name"}]
if {$by_name} {
  set flops [lsort -dictionary -index 0 [lmap flop $flops {lreplace $flop 0 0 [[lindex $flop 0] getName]}]]
  set flops [lmap flop $flops {lreplace $flop 0 0 [$block findInst [lindex $flop 0]]}]
} else {
  set flops [lsort -integer -index 1 $flops]
}
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

proc net_of {block iterm prefix} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "${prefix}_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Order flops in row bands, alternating direction, from the south or from
# the north
proc serpentine {members band_height northward} {
  set bands {}
  foreach member $members {
    dict lappend bands [expr {[lindex $member 2] / $band_height}] $member
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$northward} {
    set order [lreverse $order]
  }
  set ordered {}
  set westward 0
  foreach band $order {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {$westward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set westward [expr {!$westward}]
  }
  return $ordered
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Run north through the slab's west half and back south through its east
  # half, so that both ends of the chain lie at the south edge with the
  # scan ports
  set half [expr {[llength $members] / 2}]
  set ordered [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $band_height 1] \
    [serpentine [lrange $members $half end] $band_height 0]]
  if {$by_name} {
    set ordered $members
  }

  # Join scan_in, each flop and scan_out
  set input [lindex $chain_inputs $chain 1]
  set output [lindex $chain_outputs $chain 1]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$input getName]]
    $input connect $previous
  }
  foreach member $ordered {
    set inst [lindex $member 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of $block [$inst findITerm QN] scan_chain]
  }

  # Free scan_out from its constant
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect

    # Rename a constant net that keeps other loads but still bears the port's
    # name, since netlist writers would otherwise read it as the port itself
    set namesake [$block findBTerm [$old getName]]
    if {$namesake ne "NULL" && [$namesake getNet] ne $old} {
      $old rename "[string map {\[ _ \] {}} [$old getName]]_constant"
      puts "scan stitch: constant net renamed to [$old getName]"
    }
    remove_dangling $old
  }
  $output connect $previous

  # Drive the scan output through a buffer of its own, since a port must
  # not meet a flop's output directly. The buffer takes the port alone: put
  # on the whole net it also drove the flop's functional loads, and at the
  # control's iss_ready it made the timing view's late arc 320 ps too long.
  insert_buffer -buffer_cell $::env(SCAN_OUT_BUFFER) -load_pins [get_ports [$output getName]] \
    -buffer_name scan_out_buffer -net_name scan_out_chain
  puts "scan stitch: chain $chain from [$input getName] to [$output getName], [llength $ordered] flops"
}
