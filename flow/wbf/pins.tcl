# Top pin plan

source $::env(FLOW_SCRIPTS)/pin_plan.tcl
source $::env(FLOORPLAN_TCL)
lassign [die_box] x0 y0 x1 y1

# Span of a partition along x
proc partition_span {name} {
  set x [lindex $::fp_place($name) 0]
  return [list $x [expr {$x + [lindex $::fp_size($name) 0]}]]
}

# Revision B keeps revision A's shape and place for every pin off the
# notch, copied from revision A's DEF
if {$::env(TOP_REVISION) eq "B"} {
  set block [ord::get_db_block]
  set source [open $::env(REVISION_A_DEF)]
  set text [read $source]
  close $source
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != [$block getDbUnitsPerMicron]} {
    error "pin plan: $::env(REVISION_A_DEF) has other units than the database"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pin plan: no pins in $::env(REVISION_A_DEF)"
  }
  set kept 0
  foreach entry [regexp -all -inline {\n    - [^;]*;} $section] {
    if {![regexp {^\n    - (\S+) } $entry -> name] || [string match ld_* $name] || [string match {*USE POWER*} $entry]
        || [string match {*USE GROUND*} $entry]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) N } $entry -> x y]} {
      error "pin plan: no shape or place for $name in $::env(REVISION_A_DEF)"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin plan: revision A's pin $name is no port here"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $pin setPlacementStatus FIRM
    incr kept
  }
  if {$kept == 0} {
    error "pin plan: no pin of revision A in $::env(REVISION_A_DEF)"
  }
  puts "pin plan: $kept pins kept where revision A placed them"
} else {
  # North edge over each slice: its operand lanes and pipe result lanes
  foreach slice {0 1 2 3} {
    set lanes {}
    foreach port {0 1 2 3 4 5 6 7} {
      lappend lanes {*}[slice_bits opnd${port}_data* $slice]
    }
    foreach channel {fma0 fma1 perm} {
      lappend lanes {*}[slice_bits ${channel}_mask* $slice] {*}[slice_bits ${channel}_data* $slice]
    }
    pin_stretch top {*}[partition_span u_slice$slice] $lanes
  }

  # North edge over the control: pipe tags, valids, credits and operand valids
  pin_stretch top {*}[partition_span u_ctrl] \
    [plan_ports {fma0_valid fma0_tag* fma0_credit fma1_valid fma1_tag* fma1_credit
      perm_valid perm_tag* perm_credit opnd_valid*}]

  # West edge at the band: the issue channel
  set row_south [lindex $::fp_place(u_ctrl) 1]
  pin_stretch left $::fp_band_south $row_south [plan_ports {iss_valid iss_cfg iss_src_valid* iss_src_tag* iss_ready}]

  # South edge of the foot: clock, reset and test
  pin_stretch bottom $x0 [expr {$::fp_notch_west - $::env(PIN_CORNER)}] \
    [plan_ports {clk rst_n scan_en test_mode scan_in* scan_out*}]
}

# Notch edges: each load lane under its receiver, on every second track,
# because place_pins takes no stretch of an inner edge. The pins stand two
# tracks inside the edge, because the router takes the notch for a wide
# obstruction, which wants 0.072 um of space on M4 and M5.
proc notch_row {names layer along from} {
  set pitch 0.096
  set length 0.24
  set inset 0.096
  set position [expr {ceil(($from - 0.012) / $pitch) * $pitch + 0.012}]
  foreach name $names {
    if {$along eq "x"} {
      set location [list $position [expr {$::fp_notch_north + $inset + $length / 2}]]
      set size [list 0.024 $length]
    } else {
      set location [list [expr {$::fp_notch_west - $inset - $length / 2}] $position]
      set size [list $length 0.024]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
  puts "pin plan: [llength $names] pins on the notch, [lindex $names 0] first"
}
set slice0_lane [concat [slice_bits ld_mask* 0] [slice_bits ld_data* 0]]
notch_row $slice0_lane M4 y [expr {$::fp_notch_north / 2 - [llength $slice0_lane] * 0.048}]
foreach slice {1 2 3} {
  lassign [partition_span u_slice$slice] west east
  set west [expr {max($west, $::fp_notch_west) + $::env(PIN_CORNER)}]
  set lane [concat [slice_bits ld_mask* $slice] [slice_bits ld_data* $slice]]
  notch_row $lane M5 x [expr {($west + $east) / 2 - [llength $lane] * 0.048}]
}
lassign [partition_span u_ctrl] west east
set control [plan_ports {ld_valid ld_tag* ld_credit}]
notch_row $control M5 x [expr {($west + $east) / 2 - [llength $control] * 0.048}]
