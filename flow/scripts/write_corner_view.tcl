# Timing view of a routed level at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Read this corner's libraries alone, because a session with several
# corners gives every view the slow clock-to-output
set corner $::env(VIEW_CORNER)
set cells [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set macros [string toupper ${corner}]_MACRO_LIBS
set libraries $::env($cells)
if {[info exists ::env($macros)]} {
  lappend libraries {*}$::env($macros)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Time the routed level behind its tree, from constraints without the port
# driving cells, which would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Leave the source latency to the top, and write the model
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "views: $corner view in $::env(VIEWS_DIR)"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  puts "views: abstract in $::env(VIEWS_DIR)"
}
