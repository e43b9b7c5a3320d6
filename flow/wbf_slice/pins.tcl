# Slice pin plan

source $::env(FLOW_SCRIPTS)/pin_plan.tcl
lassign [die_box] x0 y0 x1 y1
set middle [expr {($y0 + $y1) / 2}]

# North edge: operand lanes over the columns, pipe results between them
set west_operands [plan_ports {opnd0_data* opnd1_data* opnd2_data* opnd3_data*}]
set east_operands [plan_ports {opnd4_data* opnd5_data* opnd6_data* opnd7_data*}]
set pipes {}
foreach channel {fma0 fma1 perm} {
  lappend pipes [plan_ports [list ${channel}_valid ${channel}_tag* ${channel}_mask* ${channel}_data*]]
}
pin_stretches top $x0 $x1 [list $west_operands {*}$pipes $east_operands]

# East edge faces the control: select bus north, write bus south
set select [plan_ports {sel_valid* sel_code*}]
set write [plan_ports {wr_enable* wr_sources* alloc_valid* alloc_entry*}]
pin_stretch right [expr {$middle + 1}] $y1 $select
pin_stretch right $y0 [expr {$middle - 1}] $write
pin_stretch right [expr {$middle - 1}] [expr {$middle + 1}] [plan_ports gate_enable]

# South edge: read tags to the addresses, load lane, clock, reset and scan
set read [plan_ports {rd_valid* rd_tag* rd_fresh rd_early*}]
set load [plan_ports {ld_valid ld_tag* ld_mask* ld_data*}]
set test [plan_ports {clk reset_in scan_en scan_in* scan_out*}]
pin_stretches bottom $x0 $x1 [list $test $read $load]
