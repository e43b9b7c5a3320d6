# Hold buffers by cause

set level $::env(HOLD_LEVEL)
set results $::env(HOLD_RESULTS)
set report_file $::env(HOLD_REPORT)
set margin $::env(HOLD_MARGIN)
set corners {fast slow}
set def_file $results/6_final.def
set spef_file $results/6_final.spef
set sdc_file [expr {[info exists ::env(HOLD_SDC)] && $::env(HOLD_SDC) ne "" ? $::env(HOLD_SDC) : "$results/6_final.sdc"}]
set extra_sdc [expr {[info exists ::env(HOLD_EXTRA_SDC)] ? $::env(HOLD_EXTRA_SDC) : ""}]
proc env_list {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}
set partitions [env_list HOLD_PARTITIONS]
set pad_names [env_list HOLD_PADS]
set clock_stage_names [env_list HOLD_CLOCK_STAGES]

# Check the inputs before the long reads
foreach file [concat [list $def_file $spef_file $sdc_file] $extra_sdc $::env(HOLD_LEFS) $::env(HOLD_LIBS_fast) $::env(HOLD_LIBS_slow)] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "hold report: $file is missing or empty"
  }
}
if {![string is double -strict $margin]} {
  error "hold report: margin '$margin' is not a number"
}
puts "hold report: $level from $results"

# Read both corners' libraries, the routed level and its wires
foreach message {1212 1111 1140} {
  suppress_message STA $message
}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HOLD_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $def_file
read_sdc $sdc_file
foreach file $extra_sdc {
  puts "hold report: reading $file over the constraints"
  source $file
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef_file
}

# Stop where the extracted wires miss more than a few nets
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "hold report: no parasitic annotation summary to read"
}
set drivers [expr {[llength [get_pins -quiet -filter "direction == output" *]] + [llength [all_inputs]]}]
if {$unannotated > 0.01 * $drivers} {
  error "hold report: $unannotated of $drivers drivers have no extracted wires in $spef_file"
}
puts "hold report: worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps over both corners"

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Take the hold uncertainty and the port reference pins from the constraints
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
foreach file $extra_sdc {
  set channel [open $file]
  append sdc_text "\n" [read $channel]
  close $channel
}
set uncertainty ""
foreach {line value} [regexp -all -inline {set_clock_uncertainty -hold ([0-9.]+)} $sdc_text] {
  set uncertainty $value
}
if {$uncertainty eq ""} {
  error "hold report: no hold uncertainty in $sdc_file"
}
set reference_pins [lsort -unique [lmap {line pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {set pin}]]

proc plain {name} {
  string map {\\ {}} $name
}

proc iterm_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc is_bterm {object} {
  string match *dbBTerm* $object
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Find the hold buffers by the name that hold repair gives them, and the
# top's pads by the names that its ECO gives them
set hold_buffers [dict create]
set hold_masters [dict create]
set buffer_kind [dict create]
set kind_counts [dict create hold 0]
foreach name $pad_names {
  dict set kind_counts $name 0
}
set clock_stages [dict create]
set placed_cells [dict create cells 0 blocks 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {PLACED FIXED LOCKED FIRM COVER}
      && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    dict incr placed_cells [expr {[$master isBlock] ? "blocks" : "cells"}]
  }
  regsub {[0-9]+$} $name {} stem
  set kind [expr {[regexp {^hold[0-9]+$} $name] ? "hold" : ($stem in $pad_names ? $stem : "")}]
  if {$stem in $clock_stage_names} {
    dict set clock_stages $name [master_of $inst]
  }
  if {$kind ne "" && [regexp {^(BUF|HB)} [master_of $inst]]} {
    dict set hold_buffers $name [expr {[$master getWidth] * [$master getHeight] / double($unit) / $unit}]
    dict set buffer_kind $name $kind
    dict incr kind_counts $kind
    dict incr hold_masters [master_of $inst]
  }
}
puts "hold report: [dict size $hold_buffers] hold buffers"
if {[llength $pad_names]} {
  puts "hold report: [join [lmap {kind count} $kind_counts {format "%d %s" $count $kind}] {, }]"
}

# Count what hold repair reported at each stage, and the pads that the
# top's ECO reported, where the logs are at hand
set inserted [dict create]
set pads_inserted ""
set recovered ""
set eco_recovered ""
set log_dirs [env_list HOLD_LOGS]
foreach {stage log} {cts 4_1_cts.log global_route 5_1_grt.log route 5_2_route.log eco 6_0_eco.log} {
  set found [lmap dir $log_dirs {expr {[file readable $dir/$log] ? "$dir/$log" : [continue]}}]
  if {![llength $found]} {
    continue
  }
  set channel [open [lindex $found 0]]
  set text [read $channel]
  close $channel
  set count 0
  foreach {line number} [regexp -all -inline {Inserted ([0-9]+) hold buffers} $text] {
    incr count $number
  }
  dict set inserted $stage $count
  foreach {line number} [regexp -all -inline {eco: ([0-9]+) hold buffers on the data pins} $text] {
    set pads_inserted $number
  }
  foreach {line number} [regexp -all -inline {hold recovery: removed ([0-9]+) of} $text] {
    set recovered [expr {($recovered eq "" ? 0 : $recovered) + $number}]
  }
  foreach {line number} [regexp -all -inline {eco: ([0-9]+) of [0-9]+ hold buffers taken out} $text] {
    set eco_recovered $number
  }
}
if {[dict size $inserted] && ![dict get $kind_counts hold]
    && [tcl::mathop::+ {*}[dict values $inserted]] - ($recovered eq "" ? 0 : $recovered) - ($eco_recovered eq "" ? 0 : $eco_recovered) > 0} {
  error "hold report: the logs report hold buffers left, but none is named hold in the layout"
}
set pads_found [expr {[tcl::mathop::+ 0 {*}[dict values $kind_counts]] - [dict get $kind_counts hold]}]
if {$pads_inserted ne "" && $pads_inserted > 0 && (![llength $pad_names] || !$pads_found)} {
  error "hold report: the ECO log reports $pads_inserted pads, but none is named [join $pad_names { or }] in the layout"
}

proc is_hold {inst} {
  dict exists $::hold_buffers [$inst getName]
}

# Follow a hold buffer back to the pin that drives its chain, and forward
# through the chain to the pins that it serves
proc chain_source {name} {
  set inst [$::block findInst $name]
  set depth 0
  while {1} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "" || [is_bterm $driver] || ![is_hold [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    incr depth
  }
  set source [expr {$driver eq "" ? "none" : ([is_bterm $driver] ? [$driver getName] : [iterm_name $driver])}]
  list $source $depth
}

proc chain_loads {name} {
  set loads {}
  set queue [list [$::block findInst $name]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend loads [iterm_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

# Kind of a path's start or end: port, flop, sram, gate or cell, with the
# pin, or for a partition of the top its level and pin
proc pin_kind {name} {
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  if {[string first / $name] < 0} {
    set kind port
  } else {
    set cell [get_cells -of_objects [get_pins $name]]
    set master [get_property $cell ref_name]
    set pin [lindex [split $name /] end]
    if {$master in $::partitions} {
      set kind "$master $pin"
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      set kind "sram $pin"
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set kind "flop $pin"
    } elseif {[regexp {^ICG} $master]} {
      set kind "gate $pin"
    } else {
      set kind "cell $pin"
    }
  }
  dict set ::kinds $name $kind
  return $kind
}
set kinds [dict create]

proc is_partition {kind} {
  expr {[lindex $kind 0] in $::partitions}
}

# Rising clock arrival at a pin, early (min) or late (max), at one corner
proc clock_arrival {pin corner side} {
  set found ""
  foreach vertex [[get_pins $pin] vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock" [$path tag]]} {
        set found [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $found
}

# Early clock at the start of a path: the register's clock pin, or for a
# port the reference pin's clock with the input delay
proc launch_clock {figures corner} {
  set start [dict get $figures start]
  if {[is_partition [dict get $figures start_kind]]} {
    return [clock_arrival "[file dirname $start]/clk" $corner min]
  }
  switch -glob -- [dict get $figures start_kind] {
    port {return [dict get $figures first_arrival]}
    flop* {return [clock_arrival "[file dirname $start]/CLK" $corner min]}
    sram* {return [clock_arrival "[file dirname $start]/rclk" $corner min]}
  }
  return ""
}

# Figures of one hold path: slack, ends, clocks and the delay of the hold
# buffers on it, whose removal the slack without them estimates
proc path_figures {path corner} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set points [get_property $path points]
  set holds {}
  set hold_delay 0.0
  set previous ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^([^/]+)/Y$} $name -> buffer] && [dict exists $::hold_buffers $buffer]} {
      lappend holds $buffer
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
    }
    set previous $arrival
  }

  # Start a partition's path at its output pin rather than its clock pin
  if {[is_partition [pin_kind $start]] && [llength $points] > 1} {
    set output [get_full_name [get_property [lindex $points 1] pin]]
    if {[file dirname $output] eq [file dirname $start]} {
      set start $output
    }
  }
  set slack [get_property $path slack]
  set capture_path [$path target_clk_path]
  set capture [expr {$capture_path eq "NULL" ? "" : [$capture_path arrival] * 1e12}]
  set required [expr {[$path data_required_time] * 1e12}]
  set hold_time [expr {[$path margin] * 1e12}]
  set figures [dict create corner $corner slack $slack start $start end $end \
    start_kind [pin_kind $start] end_kind [pin_kind $end] first_arrival [get_property [lindex $points 0] arrival] \
    capture $capture required $required hold_time $hold_time holds $holds hold_delay $hold_delay \
    without [expr {$slack - $hold_delay}]]
  dict set figures launch [launch_clock $figures $corner]
  dict set figures crpr [expr {$capture eq "" ? "" : $capture + $::uncertainty + $hold_time - $required}]
  return $figures
}

# Share of a path's hold buffers that it needs to reach a margin: whole
# buffers of the path's mean buffer delay, spread over the buffers on it
proc need {figures target} {
  set short [expr {$target - [dict get $figures without]}]
  set count [llength [dict get $figures holds]]
  if {$short <= 0 || !$count} {
    return 0.0
  }
  set whole [expr {min($count, int(ceil($short * $count / [dict get $figures hold_delay])))}]
  expr {double($whole) / $count}
}

# A path demands more than another if it needs more of its buffers, or
# as many with less slack left without them
proc demands {figures other} {
  set need [need $figures $::margin]
  set other_need [need $other $::margin]
  expr {$need > $other_need || ($need == $other_need && [dict get $figures without] < [dict get $other without])}
}

proc figures_of {corner buffer} {
  lindex $::timed [dict get $::buffer_end [list $corner $buffer]]
}

# Time the paths through the hold buffers at each corner. Each pass takes
# every endpoint's worst path through a buffer not yet placed on a path,
# because a buffer on a branch off the worst path would otherwise be missed.
set timed {}
set buffer_end [dict create]
foreach corner $corners {
  set left [dict keys $hold_buffers]
  for {set pass 1} {[llength $left]} {incr pass} {
    set through [get_pins -of_objects [get_cells $left] -filter "direction == output"]
    set paths [find_timing_paths -path_delay min -scenes $corner -through $through \
      -group_path_count 100000000 -endpoint_path_count 1]
    set placed 0
    foreach path $paths {
      set figures [path_figures $path $corner]
      set index [llength $timed]
      lappend timed $figures
      foreach buffer [dict get $figures holds] {
        set key [list $corner $buffer]
        if {![dict exists $buffer_end $key]} {
          dict set buffer_end $key $index
          incr placed
        } elseif {[demands $figures [lindex $timed [dict get $buffer_end $key]]]} {
          dict set buffer_end $key $index
        }
      }
    }
    set left [lmap buffer $left {expr {[dict exists $buffer_end [list $corner $buffer]] ? [continue] : $buffer}}]
    puts "hold report: $corner pass $pass, [llength $paths] endpoints, $placed buffers placed, [llength $left] left"
    if {!$placed} {
      break
    }
  }
}

proc path_class {figures} {
  set start [dict get $figures start_kind]
  set end [dict get $figures end_kind]
  if {$end eq "flop SI" && [string match flop* $start]} {
    return scan
  }
  if {[string match sram* $end]} {
    return sram_in
  }
  if {[string match sram* $start]} {
    return sram_out
  }
  if {[is_partition $end]} {
    return partition_in
  }
  if {[is_partition $start]} {
    return partition_out
  }
  if {$start eq "port"} {
    return port
  }
  if {[string match flop* $start] && [regexp {^(flop|gate)} $end]} {
    return register
  }
  return other
}

# Class each buffer by the path of the corner that needs it most
set classes [expr {[llength $partitions] ? {scan partition_in partition_out port register other untimed}
  : {scan sram_in sram_out port register other untimed}}]
set class_width [tcl::mathfunc::max 9 {*}[lmap class $classes {string length $class}]]
set buffer_class [dict create]
set buffer_bind [dict create]
set buffer_path [dict create]
foreach buffer [dict keys $hold_buffers] {
  set worst ""
  set bind neither
  foreach corner $corners {
    if {![dict exists $buffer_end [list $corner $buffer]]} {
      continue
    }
    set figures [figures_of $corner $buffer]
    if {$worst eq "" || [demands $figures $worst]} {
      set worst $figures
    }
  }
  if {$worst eq ""} {
    dict set buffer_class $buffer untimed
  } else {
    dict set buffer_class $buffer [path_class $worst]
    dict set buffer_path $buffer $worst
    if {[need $worst $margin] > 0} {
      set bind [dict get $worst corner]
    }
  }
  dict set buffer_bind $buffer $bind
}

proc buffer_need {buffer target} {
  set most 0.0
  foreach corner $::corners {
    if {[dict exists $::buffer_end [list $corner $buffer]]} {
      set most [expr {max($most, [need [figures_of $corner $buffer] $target])}]
    }
  }
  return $most
}

proc members {class} {
  dict keys [dict filter $::buffer_class value $class]
}

proc percentile {values fraction} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

proc ps {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

set out [open $report_file w]
puts $out "Hold buffers of $level"
puts $out ""
puts $out "database      $def_file"
puts $out "parasitics    $spef_file"
puts $out [string trimright "constraints   $sdc_file [join $extra_sdc { }]"]
puts $out "margin        $margin ps (repair target), hold uncertainty [ps $uncertainty] ps"
if {[llength $partitions]} {
  puts $out "partitions    [join $partitions {, }] as macros, views from [env_list HOLD_VIEWS]"
}
set masters [lmap {master count} $hold_masters {list $master $count}]
puts $out "hold buffers  [dict size $hold_buffers] ([join [lmap entry [lsort -integer -decreasing -index 1 $masters] {join $entry { }}] {, }])"
if {[llength $pad_names]} {
  puts $out "kinds         [join [lmap {kind count} $kind_counts {format "%d %s" $count [expr {$kind eq "hold" ? "hold (repair)" : "$kind (ECO pads)"}]}] {, }]"
}
if {[llength $clock_stage_names]} {
  puts $out "clock stages  [dict size $clock_stages] [join $clock_stage_names { or }] on the control's clock, for setup, not classed"
}
if {[llength $partitions]} {
  set total_placed [expr {[dict get $placed_cells cells] + [dict get $placed_cells blocks]}]
  puts $out [format "placed cells  %d (%d cells and %d partitions, fill, decap and tap cells left out), %.1f%% of them hold buffers" \
    $total_placed [dict get $placed_cells cells] [dict get $placed_cells blocks] [expr {100.0 * [dict size $hold_buffers] / max(1, $total_placed)}]]
}
puts $out "wires         $unannotated of $drivers drivers without extracted parasitics"
if {[dict size $inserted]} {
  set line "inserted      [join [lmap {stage count} $inserted {format "%d at %s" $count [string map {_ { }} $stage]}] {, }] by repair, [expr {$recovered eq "" ? "" : "$recovered taken out by the recovery after global route, "}][expr {$eco_recovered eq "" ? "" : "$eco_recovered taken out at eco, "}][dict get $kind_counts hold] left"
  if {$pads_inserted ne ""} {
    append line "; $pads_inserted pads at eco, $pads_found left"
  }
  puts $out $line
}
puts $out ""
if {[llength $partitions]} {
  puts $out "A buffer is classed by the worst hold path through it at the corner that"
  puts $out "needs it most: scan (flop QN to SI), partition_in (into a partition's input"
  puts $out "pin, from wherever it starts), partition_out (from a partition's output"
  puts $out "pin), port (from an input port), register (flop to flop or clock gate),"
  puts $out "other, untimed (on no constrained path). Pads are the ECO's hold buffers"
  puts $out "on the data pins of the top's own registers. The slack without buffers"
} else {
  puts $out "A buffer is classed by the worst hold path through it at the corner that"
  puts $out "needs it most: scan (flop QN to SI), sram_in (into an SRAM pin), sram_out"
  puts $out "(from an SRAM), port (from an input port), register (flop to flop or clock"
  puts $out "gate), other, untimed (on no constrained path). The slack without buffers"
}
puts $out "is the path's slack less the cell delay of the hold buffers on it. Needed"
puts $out "counts the buffers that the path's shortfall against 0 ps or the margin"
puts $out "takes, at the path's mean buffer delay."

# Buffers by class, split by kind where the top's pads join repair's buffers
set split_kinds [expr {[dict size $kind_counts] > 1 ? [dict keys $kind_counts] : {}}]
set kind_format [join [lmap kind $split_kinds {format " %%%ds" [expr {max(8, [string length $kind])}]}] ""]
puts $out ""
puts $out "Buffers by class"
puts $out [format "%-${class_width}s %8s$kind_format %9s %8s %8s %8s %10s %10s" class buffers {*}$split_kinds \
  area_um2 binds_fast binds_slow neither needed_0 needed_margin]
set totals [dict create]
foreach class $classes {
  set buffers [members $class]
  set area [tcl::mathop::+ 0.0 {*}[lmap buffer $buffers {dict get $hold_buffers $buffer}]]
  set bind [dict create fast 0 slow 0 neither 0]
  set needed [dict create 0 0.0 $margin 0.0]
  foreach buffer $buffers {
    dict incr bind [dict get $buffer_bind $buffer]
    foreach target [list 0 $margin] {
      dict set needed $target [expr {[dict get $needed $target] + [buffer_need $buffer $target]}]
    }
  }
  set by_kind [lmap kind $split_kinds {llength [lmap buffer $buffers {expr {[dict get $buffer_kind $buffer] eq $kind ? 1 : [continue]}}]}]
  puts $out [format "%-${class_width}s %8d$kind_format %9.1f %8d %8d %8d %10.0f %10.0f" $class [llength $buffers] {*}$by_kind $area \
    [dict get $bind fast] [dict get $bind slow] [dict get $bind neither] [dict get $needed 0] [dict get $needed $margin]]
  dict incr totals buffers [llength $buffers]
}
if {[dict get $totals buffers] != [dict size $hold_buffers]} {
  error "hold report: [dict get $totals buffers] buffers classed of [dict size $hold_buffers]"
}
puts $out [format "%-${class_width}s %8d$kind_format %9.1f" total [dict size $hold_buffers] \
  {*}[lmap kind $split_kinds {dict get $kind_counts $kind}] [tcl::mathop::+ 0.0 {*}[dict values $hold_buffers]]]

# Endpoints by class and corner
puts $out ""
puts $out "Endpoints by class and corner"
puts $out [format "%-${class_width}s %-5s %8s %9s %9s %8s %8s %8s %9s %9s %10s" class corner buffers endpoints worst_slack worst_without \
  median_without failing below_margin needed_0 needed_margin]
foreach class $classes {
  foreach corner $corners {
    set ends [dict create]
    set needed [dict create 0 0.0 $margin 0.0]
    set count 0
    foreach buffer [members $class] {
      if {![dict exists $buffer_end [list $corner $buffer]]} {
        continue
      }
      incr count
      set figures [figures_of $corner $buffer]
      set end [dict get $figures end]
      if {![dict exists $ends $end] || [demands $figures [dict get $ends $end]]} {
        dict set ends $end $figures
      }
      foreach target [list 0 $margin] {
        dict set needed $target [expr {[dict get $needed $target] + [need $figures $target]}]
      }
    }
    if {![dict size $ends]} {
      continue
    }
    set slacks [lmap figures [dict values $ends] {dict get $figures slack}]
    set withouts [lmap figures [dict values $ends] {dict get $figures without}]
    set failing [llength [lmap value $withouts {expr {$value < 0 ? 1 : [continue]}}]]
    set below [llength [lmap value $withouts {expr {$value < $margin ? 1 : [continue]}}]]
    puts $out [format "%-${class_width}s %-5s %8d %9d %9s %9s %8s %8d %8d %9.0f %10.0f" $class $corner $count [dict size $ends] \
      [ps [tcl::mathfunc::min {*}$slacks]] [ps [tcl::mathfunc::min {*}$withouts]] [ps [percentile $withouts 0.5]] \
      $failing $below [dict get $needed 0] [dict get $needed $margin]]
  }
}

# Slack without the buffers, endpoints by bin
set bins [list -1e9 -40 -20 0 $margin 1e9]
puts $out ""
puts $out "Slack without buffers, endpoints by bin (ps)"
puts $out [format "%-${class_width}s %-5s %8s %8s %8s %8s %8s" class corner "< -40" "-40..-20" "-20..0" "0..$margin" ">= $margin"]
foreach class $classes {
  foreach corner $corners {
    set ends [dict create]
    foreach buffer [members $class] {
      if {[dict exists $buffer_end [list $corner $buffer]]} {
        set figures [figures_of $corner $buffer]
        set end [dict get $figures end]
        if {![dict exists $ends $end] || [dict get $figures without] < [dict get $ends $end]} {
          dict set ends $end [dict get $figures without]
        }
      }
    }
    if {![dict size $ends]} {
      continue
    }
    set counts {}
    foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
      lappend counts [llength [lmap value [dict values $ends] {expr {$value >= $low && $value < $high ? 1 : [continue]}}]]
    }
    puts $out [format "%-${class_width}s %-5s %8d %8d %8d %8d %8d" $class $corner {*}$counts]
  }
}

# Chains and the pins they serve
puts $out ""
puts $out "Chains by class"
puts $out [format "%-${class_width}s %8s %7s %9s %12s %12s" class buffers chains largest at_endpoint into_logic]
set chain_rows [dict create]
foreach buffer [dict keys $hold_buffers] {
  lassign [chain_source $buffer] source depth
  set loads [chain_loads $buffer]
  dict set chain_rows $buffer [list $source $depth $loads]
}
foreach class $classes {
  set buffers [members $class]
  if {![llength $buffers]} {
    continue
  }
  set sources [dict create]
  set at_endpoint 0
  foreach buffer $buffers {
    lassign [dict get $chain_rows $buffer] source depth loads
    dict incr sources $source
    set ends [lmap load $loads {expr {[regexp {^(port|flop (D|SI|SE)|sram|gate (ENA|SE))} [pin_kind $load]]
      || [is_partition [pin_kind $load]] ? 1 : [continue]}}]
    if {[llength $ends] == [llength $loads]} {
      incr at_endpoint
    }
  }
  puts $out [format "%-${class_width}s %8d %7d %9d %12d %12d" $class [llength $buffers] [dict size $sources] \
    [tcl::mathfunc::max {*}[dict values $sources]] $at_endpoint [expr {[llength $buffers] - $at_endpoint}]]
}

# Starts and ends of each class
puts $out ""
puts $out "Starts and ends by class"
foreach class $classes {
  set pairs [dict create]
  foreach buffer [members $class] {
    if {[dict exists $buffer_path $buffer]} {
      set figures [dict get $buffer_path $buffer]
      dict incr pairs [regsub {\[[0-9]+\]$} "[lindex [dict get $figures start_kind] 0] to [dict get $figures end_kind]" {}]
    }
  }
  foreach {pair count} [concat {*}[lsort -integer -decreasing -index 1 [lmap {pair count} $pairs {list $pair $count}]]] {
    puts $out [format "%-${class_width}s %-34s %6d" $class $pair $count]
  }
}

# Worst paths of each class at the corner that binds them, with the clocks at both ends
proc path_line {figures} {
  format "%-5s slack %6s without %6s buffers %2d (%5s ps)  launch %6s capture %6s crpr %5s hold %5s" \
    [dict get $figures corner] [ps [dict get $figures slack]] [ps [dict get $figures without]] \
    [llength [dict get $figures holds]] [ps [dict get $figures hold_delay]] [ps [dict get $figures launch]] \
    [ps [dict get $figures capture]] [ps [dict get $figures crpr]] [ps [dict get $figures hold_time]]
}
puts $out ""
puts $out "Worst paths by class (launch is the early clock at the start, or the port's arrival; capture the late clock at the end)"
foreach class $classes {
  set shown [dict create]
  set rows {}
  foreach buffer [members $class] {
    if {[dict exists $buffer_path $buffer]} {
      lappend rows [list [dict get $buffer_path $buffer without] $buffer]
    }
  }
  foreach row [lsort -real -index 0 $rows] {
    lassign $row without buffer
    set figures [dict get $buffer_path $buffer]
    set end [dict get $figures end]
    if {[dict exists $shown $end] || [dict size $shown] >= 3} {
      continue
    }
    dict set shown $end 1
    puts $out "$class: [dict get $figures start] to $end, through $buffer"
    foreach corner $corners {
      if {[dict exists $buffer_end [list $corner $buffer]]} {
        set other [figures_of $corner $buffer]
        set line [path_line $other]
        if {[dict get $other start] ne [dict get $figures start] || [dict get $other end] ne $end} {
          append line "  from [dict get $other start] to [dict get $other end]"
        }
        puts $out "  $line"
      }
    }
  }
}

# Scan hops: every flop's SI back through buffers and inverters to the QN
# that drives it, with the clock driver of both flops
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
  expr {$driver eq "" || [is_bterm $driver] ? "" : [plain [[$driver getInst] getName]]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

set hops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [master_of $inst]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  set holds 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_bterm $driver] || ![regexp {^(BUF|HB|INV)} [master_of [$driver getInst]]]} {
      break
    }
    if {[is_hold [$driver getInst]]} {
      incr holds
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $driver eq "" || [is_bterm $driver] || [[$driver getMTerm] getName] ne "QN"} {
    continue
  }
  set source [$driver getInst]
  lassign [center $source] x0 y0
  lassign [center $inst] x1 y1
  dict set hops [iterm_name $scan_input] [dict create launch [plain [$source getName]] capture [plain [$inst getName]] \
    launch_leaf [clock_driver $source] capture_leaf [clock_driver $inst] holds $holds \
    distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}
if {[dict size $hops]} {
  foreach corner $corners {
    set paths [find_timing_paths -path_delay min -scenes $corner -to [get_pins [dict keys $hops]] \
      -group_path_count 100000000 -endpoint_path_count 1]
    foreach path $paths {
      set figures [path_figures $path $corner]
      if {[dict exists $hops [dict get $figures end]]} {
        dict set hops [dict get $figures end] $corner $figures
      }
    }
  }
}

puts $out ""
puts $out "Scan hops"
puts $out "Skew is the late capture clock less CRPR less the early launch clock."
puts $out [format "%-11s %6s %10s %8s %9s %-5s %9s %9s %9s %12s %8s %8s" hops count with_buffers buffers distance corner \
  skew_median skew_max crpr_median without_min failing below_margin]
foreach same {1 0} {
  set selected [dict filter $hops script {pin hop} {expr {([dict get $hop launch_leaf] eq [dict get $hop capture_leaf]) == $same}}]
  set count [dict size $selected]
  if {!$count} {
    continue
  }
  set buffers [tcl::mathop::+ 0 {*}[lmap {pin hop} $selected {dict get $hop holds}]]
  set buffered [llength [lmap {pin hop} $selected {expr {[dict get $hop holds] ? 1 : [continue]}}]]
  set distance [expr {[tcl::mathop::+ 0.0 {*}[lmap {pin hop} $selected {dict get $hop distance}]] / $count}]
  foreach corner $corners {
    set measured [dict filter $selected script {pin hop} {dict exists $hop $corner}]
    set skews [lmap {pin hop} $measured {
      set figures [dict get $hop $corner]
      expr {[dict get $figures capture] - [dict get $figures crpr] - [dict get $figures launch]}
    }]
    set crprs [lmap {pin hop} $measured {dict get $hop $corner crpr}]
    set withouts [lmap {pin hop} $measured {dict get $hop $corner without}]
    puts $out [format "%-11s %6d %10d %8d %9.2f %-5s %9s %9s %9s %12s %8d %8d" \
      [expr {$same ? "same leaf" : "across"}] $count $buffered $buffers $distance $corner \
      [ps [percentile $skews 0.5]] [ps [percentile $skews 1.0]] [ps [percentile $crprs 0.5]] \
      [ps [percentile $withouts 0.0]] [llength [lmap value $withouts {expr {$value < 0 ? 1 : [continue]}}]] \
      [llength [lmap value $withouts {expr {$value < $margin ? 1 : [continue]}}]]]
  }
}

# Walk each chain from its head to count the leaves it visits. Kept in
# leaf order, a chain would cross leaves one time fewer than it has leaves.
set next [dict create]
set leaf_of [dict create]
set captured [dict create]
dict for {pin hop} $hops {
  dict set next [dict get $hop launch] [dict get $hop capture]
  dict set leaf_of [dict get $hop launch] [dict get $hop launch_leaf]
  dict set leaf_of [dict get $hop capture] [dict get $hop capture_leaf]
  dict set captured [dict get $hop capture] 1
}
set fewest 0
set crossings 0
set cross_buffers 0
set cross_hops 0
dict for {pin hop} $hops {
  if {[dict get $hop launch_leaf] ne [dict get $hop capture_leaf]} {
    incr cross_hops
    incr cross_buffers [dict get $hop holds]
  }
}
foreach head [dict keys $next] {
  if {[dict exists $captured $head]} {
    continue
  }
  set order [list $head]
  set flop $head
  while {[dict exists $next $flop] && [llength $order] <= [dict size $next]} {
    set flop [dict get $next $flop]
    lappend order $flop
  }
  set leaves [lsort -unique [lmap flop $order {dict get $leaf_of $flop}]]
  set crossed 0
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    if {[dict get $leaf_of $previous] ne [dict get $leaf_of $flop]} {
      incr crossed
    }
  }
  incr fewest [expr {[llength $leaves] - 1}]
  incr crossings $crossed
  puts $out "chain from $head: [llength $order] flops on [llength $leaves] clock leaves, $crossed hops across leaves"
}
if {$cross_hops} {
  puts $out [format "leaf order: %d hops across leaves instead of %d, about %.0f scan buffers at today's %.2f a crossing instead of %d" \
    $fewest $crossings [expr {$fewest * double($cross_buffers) / $cross_hops}] [expr {double($cross_buffers) / $cross_hops}] $cross_buffers]
}

# SRAM clocks against the registers that write and address them, and on
# the top the partitions' clocks against what launches into them
set srams {}
set partition_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[master_of $inst] in $partitions} {
      lappend partition_cells [plain [$inst getName]]
    } else {
      lappend srams [plain [$inst getName]]
    }
  }
}
set macro_groups [list \
  [list "SRAM inputs" sram wclk sram_clock $srams \
    {"Tap is the clock net that feeds the SRAM's clock buffer. Clocks are the late"
     "SRAM clock and the mean early clock of the registers that launch into it."}] \
  [list "Partition inputs" partition clk pin_clock $partition_cells \
    {"Tap is the clock net that feeds the partition's clock buffer. Clocks are the late"
     "clock at the partition's pin, ahead of its own tree, and the mean early clock of"
     "the registers, partitions and ports that launch into it."}]]
foreach group $macro_groups {
  lassign $group title noun clock_pin clock_column macros text
  if {![llength $macros]} {
    continue
  }
  puts $out ""
  puts $out $title
  foreach line $text {
    puts $out $line
  }
  puts $out [format "%-26s %-24s %-5s %6s %8s %9s %9s %9s %8s %12s %8s" $noun tap corner inputs buffers $clock_column launch_mean \
    hold_time crpr_med without_min below_margin]
  foreach corner $corners {
    set inputs [get_pins -of_objects [get_cells $macros] -filter "direction == input"]
    set paths [find_timing_paths -path_delay min -scenes $corner -to $inputs -group_path_count 100000000 -endpoint_path_count 1]
    set by_macro [dict create]
    foreach path $paths {
      set figures [path_figures $path $corner]
      dict lappend by_macro [file dirname [dict get $figures end]] $figures
    }
    foreach macro [lsort $macros] {
      if {![dict exists $by_macro $macro]} {
        continue
      }
      set rows [dict get $by_macro $macro]
      set tap ""
      set clock_net [[[sta::sta_to_db_inst [get_cells $macro]] findITerm $clock_pin] getNet]
      set clock_buffer [net_driver $clock_net]
      if {$clock_buffer ne "" && ![is_bterm $clock_buffer]} {
        set tap_net [[[$clock_buffer getInst] findITerm A] getNet]
        set tap [expr {$tap_net eq "NULL" ? "" : [plain [$tap_net getName]]}]
      }
      set launches [lmap figures $rows {expr {[dict get $figures launch] eq "" ? [continue] : [dict get $figures launch]}}]
      set withouts [lmap figures $rows {dict get $figures without}]
      set buffers [tcl::mathop::+ 0 {*}[lmap figures $rows {llength [dict get $figures holds]}]]
      puts $out [format "%-26s %-24s %-5s %6d %8d %9s %9s %9s %8s %12s %8d" $macro $tap $corner [llength $rows] $buffers \
        [ps [clock_arrival $macro/$clock_pin $corner max]] [ps [expr {[tcl::mathop::+ 0.0 {*}$launches] / max(1, [llength $launches])}]] \
        [ps [percentile [lmap figures $rows {dict get $figures hold_time}] 0.5]] \
        [ps [percentile [lmap figures $rows {dict get $figures crpr}] 0.5]] [ps [percentile $withouts 0.0]] \
        [llength [lmap value $withouts {expr {$value < $margin ? 1 : [continue]}}]]]
    }
  }
}

# Port budgets: where the reference pin's clock stands among the registers
puts $out ""
puts $out "Port inputs"
puts $out "Input delays count from the reference pin's early clock. The mean is taken"
puts $out "midway between early and late, as the budgets take it."
set clock_mean [dict create]
foreach corner $corners {
  set middles {}
  foreach pin [get_pins -quiet */CLK] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set early [clock_arrival $name $corner min]
    set late [clock_arrival $name $corner max]
    if {$early ne "" && $late ne ""} {
      lappend middles [expr {($early + $late) / 2}]
    }
  }
  if {[llength $middles]} {
    dict set clock_mean $corner [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    puts $out [format "%-5s registers %d, clock mean %s, from %s to %s" $corner [llength $middles] \
      [ps [dict get $clock_mean $corner]] [ps [percentile $middles 0]] [ps [percentile $middles 1]]]
  }
  foreach pin $reference_pins {
    set early [clock_arrival $pin $corner min]
    set late [clock_arrival $pin $corner max]
    if {$early ne "" && $late ne ""} {
      puts $out [format "%-5s reference %s: early %s, late %s, middle %s" $corner $pin [ps $early] [ps $late] [ps [expr {($early + $late) / 2}]]]
    }
  }
}
puts $out [format "%-18s %8s %10s %10s %10s %-5s %9s %8s %14s %12s" ports buffers needed_0 needed_margin binds_slow corner \
  endpoints launch capture_median without_min]
set groups [dict create]
foreach buffer [members port] {
  set figures [dict get $buffer_path $buffer]
  regsub {\[[0-9]+\]$} [dict get $figures start] {} group
  dict lappend groups $group $buffer
}
foreach group [lsort [dict keys $groups]] {
  set buffers [dict get $groups $group]
  set binds [dict create fast 0 slow 0 neither 0]
  set needed [dict create 0 0.0 $margin 0.0]
  foreach buffer $buffers {
    dict incr binds [dict get $buffer_bind $buffer]
    foreach target [list 0 $margin] {
      dict set needed $target [expr {[dict get $needed $target] + [buffer_need $buffer $target]}]
    }
  }
  foreach corner $corners {
    set ends [dict create]
    foreach buffer $buffers {
      if {[dict exists $buffer_end [list $corner $buffer]]} {
        set figures [figures_of $corner $buffer]
        if {[dict get $figures start_kind] eq "port"} {
          dict set ends [dict get $figures end] $figures
        }
      }
    }
    set rows [dict values $ends]
    if {![llength $rows]} {
      continue
    }
    set first [expr {$corner eq [lindex $corners 0]}]
    puts $out [format "%-18s %8s %10s %10s %10s %-5s %9d %8s %14s %12s" $group \
      [expr {$first ? [llength $buffers] : ""}] [expr {$first ? [format %.0f [dict get $needed 0]] : ""}] \
      [expr {$first ? [format %.0f [dict get $needed $margin]] : ""}] [expr {$first ? [dict get $binds slow] : ""}] \
      $corner [llength $rows] \
      [ps [percentile [lmap figures $rows {dict get $figures launch}] 0.5]] \
      [ps [percentile [lmap figures $rows {dict get $figures capture}] 0.5]] \
      [ps [percentile [lmap figures $rows {dict get $figures without}] 0.0]]]
  }
}

# Output ports: the soonest their data can change after the register clock
# mean. While the top keeps the partitions' clock means level, a partition
# that they drive may take this as its min input delay.
puts $out ""
puts $out "Output ports"
puts $out [format "%-18s %-5s %6s %10s %12s %14s" ports corner count start earliest_ps after_mean_ps]
set rows [dict create]
foreach corner $corners {
  if {![dict exists $clock_mean $corner] || ![llength [all_outputs]]} {
    continue
  }
  set paths [find_timing_paths -path_delay min -scenes $corner -to [all_outputs] -group_path_count 100000000 -endpoint_path_count 1]
  foreach path $paths {
    regsub {\[[0-9]+\]$} [get_full_name [get_property $path endpoint]] {} group
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set start [lindex [pin_kind [get_full_name [get_property $path startpoint]]] 0]
    dict lappend rows [list $group $corner] [list $arrival $start]
  }
}
foreach key [lsort [dict keys $rows]] {
  lassign $key group corner
  set entries [dict get $rows $key]
  set earliest [percentile [lmap entry $entries {lindex $entry 0}] 0]
  set starts [lsort -unique [lmap entry $entries {lindex $entry 1}]]
  puts $out [format "%-18s %-5s %6d %10s %12s %14s" $group $corner [llength $entries] [join $starts ,] [ps $earliest] \
    [ps [expr {$earliest - [dict get $clock_mean $corner]}]]]
}
close $out

# Write one line per buffer for the reader who follows a single chain
set detail_file [file rootname $report_file].buffers
set detail [open $detail_file w]
puts $detail [join {buffer master class binds source depth serves corner slack without start end} "\t"]
foreach buffer [lsort -dictionary [dict keys $hold_buffers]] {
  lassign [dict get $chain_rows $buffer] source depth loads
  set row [list $buffer [master_of [$block findInst $buffer]] [dict get $buffer_class $buffer] [dict get $buffer_bind $buffer] \
    $source $depth [join $loads ,]]
  foreach corner $corners {
    if {[dict exists $buffer_end [list $corner $buffer]]} {
      set figures [figures_of $corner $buffer]
      puts $detail [join [concat $row [list $corner [ps [dict get $figures slack]] [ps [dict get $figures without]] \
        [dict get $figures start] [dict get $figures end]]] "\t"]
    } else {
      puts $detail [join [concat $row [list $corner - - - -]] "\t"]
    }
  }
}
close $detail

puts "hold report: [dict size $hold_buffers] buffers, [join [lmap class $classes {format "%s %d" $class [llength [members $class]]}] {, }]"
puts "hold report: $report_file and $detail_file written"
