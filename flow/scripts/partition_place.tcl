# Partition placement

source $::env(FLOORPLAN_TCL)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Place each partition where the floorplan puts it
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {wbf_slice wbf_ctrl}} {
    continue
  }
  set name [$inst getName]
  if {![info exists ::fp_place($name)]} {
    error "partition placement: no place for $name ($master)"
  }
  lassign $::fp_place($name) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr placed
}
if {$placed != 5} {
  error "partition placement: $placed partitions placed, 5 expected"
}

# Remove the rows beside the partitions, since the side channels and edge
# margins are too narrow for taps and carry only wires
set row_south [lindex $::fp_place(u_ctrl) 1]
set row_north [expr {$row_south + [lindex $::fp_size(u_ctrl) 1]}]
set halo $::env(MACRO_ROWS_HALO_Y)
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set south [expr {[$box yMin] / double($unit)}]
  set north [expr {[$box yMax] / double($unit)}]
  if {$north > $row_south - $halo && $south < $row_north + $halo} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "partition placement: $removed rows removed beside the partitions"
