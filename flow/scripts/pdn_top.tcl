# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put a VDD and a VSS M7 strap near each slice's centre, where static
# analysis draws the slice's current. Slices stand eight pitches apart.
set block [ord::get_db_block]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set ::pdn_strap_width 0.544
set strap_spacing 0.448
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wbf_slice"} {
    set box [$inst getBBox]
    lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set centres [lsort -real $centres]

# Pick the pitch, a whole fraction of the distance between the first two
# slices, and the offset whose straps stand closest to every centre. The
# control between the two pairs moves the outer slices off a grid of eight
# pitches when its width changes, so the largest pitch that puts every
# centre within 0.4 um wins. The offset places the middle of the pair's
# first strap.
proc strap_distance {centre first pitch} {
  set k [expr {floor(($centre - $first) / $pitch)}]
  set best 1e9
  foreach step {-1 0 1} {
    set middle [expr {$first + ($k + $step) * $pitch}]
    set distance [expr {max(0.0, abs($middle - $centre) - $::pdn_strap_width / 2)}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}
set best_worst 1e9
foreach divisions {8 9 10 11 12 13} {
  set pitch [expr {round(([lindex $centres 1] - [lindex $centres 0]) / double($divisions) * 1000) / 1000.0}]
  for {set step 0} {$step < round($pitch * 500)} {incr step} {
    set offset [expr {$step * 0.002}]
    set worst 0
    foreach centre $centres {
      set first [expr {$core_x0 + $offset}]
      set second [expr {$first + $::pdn_strap_width + $strap_spacing}]
      set worst [expr {max($worst, [strap_distance $centre $first $pitch], [strap_distance $centre $second $pitch])}]
    }
    if {$worst < $best_worst} {
      set best_worst $worst
      set m7_offset $offset
      set m7_pitch $pitch
    }
  }
  if {$best_worst <= 0.4} {
    break
  }
}
puts "top grid: M7 pitch $m7_pitch um, offset $m7_offset um, straps within $best_worst um of every slice centre"

# Rails and straps for the top's own cells, and M7 straps across everything
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::pdn_strap_width -spacing $strap_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts 80 nm apart, because the stock 34 nm breaks the
# via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join each partition's M6 straps to the M7 straps above it
define_pdn_grid -name partitions -macro -cells {wbf_slice wbf_ctrl} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
