# Pin plan procedures

# Port names of some bus patterns, in bit order
proc plan_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
      error "pin plan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary [lmap port $found {get_name $port}]]
  }
  return $names
}

# Bits of a bus that belong to one slice, when the bus holds four
proc slice_bits {pattern slice} {
  set names [plan_ports [list $pattern]]
  set width [expr {[llength $names] / 4}]
  return [lrange $names [expr {$slice * $width}] [expr {($slice + 1) * $width - 1}]]
}

# Keep a list of ports on a stretch of one edge; the placer orders them
# there by wire length, on either pin layer
proc pin_stretch {edge from to names} {
  set from [format %.3f $from]
  set to [format %.3f $to]
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names
  puts "pin plan: [llength $names] pins on $edge $from-$to, [lindex $names 0] first"
}

# Split a stretch of an edge between groups in proportion to their sizes
proc pin_stretches {edge from to groups} {
  set total 0
  foreach names $groups {
    incr total [llength $names]
  }
  set start $from
  foreach names $groups {
    set end [expr {$start + ($to - $from) * [llength $names] / double($total)}]
    pin_stretch $edge $start $end $names
    set start $end
  }
}

# Die edges less the corners that stay free of pins
proc die_box {} {
  set block [ord::get_db_block]
  set box [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  set corner $::env(PIN_CORNER)
  return [list [expr {[$box xMin] / double($unit) + $corner}] [expr {[$box yMin] / double($unit) + $corner}] \
    [expr {[$box xMax] / double($unit) - $corner}] [expr {[$box yMax] / double($unit) - $corner}]]
}
