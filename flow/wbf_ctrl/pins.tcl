# Control pin plan

source $::env(FLOW_SCRIPTS)/pin_plan.tcl
lassign [die_box] x0 y0 x1 y1
set middle [expr {($y0 + $y1) / 2}]

# North edge: result tags and masks in, credits and operand valids out
set results {}
foreach channel {fma0 fma1 perm ld} {
  lappend results [plan_ports [list ${channel}_valid ${channel}_tag* ${channel}_mask* ${channel}_credit]]
}
pin_stretches top $x0 $x1 [list {*}$results [plan_ports opnd_valid*]]

# Side edges: the outer slice's select bus leaves at the north corner and
# its write bus at the south corner, the inner slice's buses between
foreach {edge outer inner} {left 0 1 right 3 2} {
  set select_outer [concat [slice_bits sel_valid* $outer] [slice_bits sel_code* $outer]]
  set select_inner [concat [slice_bits sel_valid* $inner] [slice_bits sel_code* $inner]]
  set write_outer {}
  set write_inner {}
  foreach bus {wr_enable* wr_sources* alloc_valid* alloc_entry*} {
    lappend write_outer {*}[slice_bits $bus $outer]
    lappend write_inner {*}[slice_bits $bus $inner]
  }
  set gates [list [lindex [plan_ports gate_enable*] $inner] [lindex [plan_ports gate_enable*] $outer]]
  pin_stretches $edge [expr {$middle + 1}] $y1 [list $select_inner $select_outer]
  pin_stretches $edge $y0 [expr {$middle - 1}] [list $write_outer $write_inner]
  pin_stretch $edge [expr {$middle - 1}] [expr {$middle + 1}] $gates
}

# South edge: issue channel, read-tag bus, configuration, clock, reset and scan
set issue [plan_ports {iss_valid iss_cfg iss_src_valid* iss_src_tag* iss_ready}]
set read [plan_ports {rd_valid* rd_tag* rd_fresh rd_early*}]
set setup [plan_ports {cfg_enable* cfg_priority* clk reset_in scan_en scan_in* scan_out*}]
pin_stretches bottom $x0 $x1 [list $issue $setup $read]
