# Placed DEF, abstract and slow timing view

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set views $::env(VIEWS_DIR)
file mkdir $views

# Write the DEF and the netlist of the placed level, without the taps
write_def $views/$::env(DESIGN_NAME).def
write_verilog -remove_cells {TAPCELL*} $views/$::env(DESIGN_NAME).v

# Write the abstract, with every layer that the partition uses closed
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# Write the slow view from constraints without the port driving cells,
# which would count into every arc, and leave the source latency to the top
if {$::env(VIEWS_SDC) eq "none"} {
  puts "views: no timing view at this level"
  exit
}
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene slow -library_name $::env(DESIGN_NAME)_slow $views/$::env(DESIGN_NAME)_slow.lib
puts "views: written to $views"
