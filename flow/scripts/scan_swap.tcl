# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

# Swap each plain flop for its scan twin of the same drive and Vt
set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![string match DFF* $master]} {
    continue
  }
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    lappend refused "$name ($master)"
    continue
  }

  # Rebuild the instance, because the masters differ in pins
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend refused "$name ($master)"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept plain ($exclude)"
foreach name $kept {
  puts "scan swap: kept $name"
}

# Stop on a flop that has no scan twin, since it would leave a gap in a chain
if {[llength $refused]} {
  foreach item [lrange $refused 0 19] {
    puts "scan swap: no scan twin for $item"
  }
  error "scan swap: [llength $refused] flops have no scan twin"
}

# Tie each clock gate's test enable to scan_en, so that shift clocks every flop
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "scan swap: $gates clock gates now enabled by scan_en"

# Remove tie cells that fed only those test enables
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr ties
  }
}
puts "scan swap: $ties unused tie cells removed"
