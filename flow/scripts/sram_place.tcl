# SRAM placement

source $::env(FLOORPLAN_TCL)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($unit)}]
set core_east [expr {[$core xMax] / double($unit)}]
set core_south [expr {[$core yMin] / double($unit)}]

# Find the SRAMs by master
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  error "SRAM placement: [llength $srams] SRAMs found, 8 expected"
}
set master [[lindex $srams 0] getMaster]
set width [expr {[$master getWidth] / double($unit)}]
set height [expr {[$master getHeight] / double($unit)}]

# Pair the two copies of each bank by the write port they share
set banks {}
foreach pin {wen_in waddr_in[0] wdata_in[0]} {
  set groups {}
  foreach inst $srams {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict lappend groups [$net getName] $inst
    }
  }
  set sizes [lsort -unique [lmap {key members} $groups {llength $members}]]
  if {[dict size $groups] == 4 && $sizes eq "2"} {
    set banks [dict values $groups]
    puts "SRAM placement: copies paired by their shared $pin"
    break
  }
}
if {[llength $banks] != 4} {
  error "SRAM placement: no write pin pairs the eight SRAMs into four banks"
}
set banks [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} \
  [lmap bank $banks {lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank}]]

# Stack the banks from the south, copy A west and copy B east, pins inward
set y [expr {$core_south + $::fp_sram_south}]
foreach bank [lreverse $banks] {
  lassign $bank copy_a copy_b
  place_macro -macro_name [$copy_a getName] -location [list $core_west $y] -orientation MY
  place_macro -macro_name [$copy_b getName] -location [list [expr {$core_east - $width}] $y] -orientation R0
  puts "SRAM placement: [$copy_a getName] MY and [$copy_b getName] R0 at y $y"
  set y [expr {$y + $height + $::fp_sram_gap}]
}

# Reserve room for hold buffers along each pin edge
foreach inst $srams {
  set box [$inst getBBox]
  set south [expr {[$box yMin] / double($unit)}]
  set north [expr {[$box yMax] / double($unit)}]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[$box xMax] / double($unit) + $::fp_sram_keepout}]
    set far [expr {$edge + $::fp_hold_strip}]
  } else {
    set far [expr {[$box xMin] / double($unit) - $::fp_sram_keepout}]
    set edge [expr {$far - $::fp_hold_strip}]
  }
  create_blockage -region [list $edge $south $far $north] -soft
}
