# Revision B strip cells and band nets

source $::env(FLOORPLAN_TCL)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
if {$::fp_revision ne "A"} {
  error "strip list: the strip exists in revision A only, this is revision $::fp_revision"
}

# Strip between the notch and the band, and the band up to the row
set row_south [lindex $::fp_place(u_ctrl) 1]
set strip [lmap value [list $::fp_notch_west $::fp_notch_north $::fp_box_width $::fp_band_south] {
  expr {round($value * $unit)}
}]
set band [lmap value [list 0 $::fp_band_south $::fp_box_width $row_south] {
  expr {round($value * $unit)}
}]

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}
}

# List the cells that stand in the strip
set out [open $::env(STRIP_CELLS) w]
set count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps $strip [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
    incr count
  }
}
close $out
puts "strip list: $count cells in the strip, in $::env(STRIP_CELLS)"

# List the signal nets routed through the strip or the band
set out [open $::env(BAND_NETS) w]
set count 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set in_strip 0
  set in_band 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set in_strip [expr {$in_strip || [overlaps $strip {*}$box]}]
    set in_band [expr {$in_band || [overlaps $band {*}$box]}]
  }
  if {$in_strip || $in_band} {
    puts $out "[$net getName] [expr {$in_strip ? "strip" : "band"}]"
    incr count
  }
}
close $out
puts "strip list: $count nets routed through the strip or the band, in $::env(BAND_NETS)"
