# Timing view of the top from the whole routed fabric

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Read this corner's cell libraries and the partitions' SRAM views alone.
# The top's own macro views are the partitions' models, which the flat
# session replaces with their routed netlists.
set corner $::env(VIEW_CORNER)
set cells [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($cells) $::env(FLAT_VIEW_MACRO_LIBS)] {
  read_liberty $library
}

# Read the routed top and the partitions' routed netlists
set top $::env(DESIGN_NAME)
set top_spef $::env(RESULTS_DIR)/6_final.spef
set files [list $::env(RESULTS_DIR)/6_final.v $top_spef]
foreach {module netlist spef} $::env(FLAT_VIEW_PARTITIONS) {
  lappend files $netlist $spef
}
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} {
    error "flat view: $file is missing or empty"
  }
}
read_verilog $::env(RESULTS_DIR)/6_final.v
foreach {module netlist spef} $::env(FLAT_VIEW_PARTITIONS) {
  read_verilog $netlist
}
link_design $top

# Stop on any cell that no library or netlist defines
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} {
  error "flat view: [llength $unlinked] instances are not linked: [join [lrange $unlinked 0 9] {, }]"
}
puts "flat view: linked $top, [llength [get_cells -hierarchical *]] instances"

# Read the top's wires and each partition's at every instance of it
read_spef $top_spef
foreach {module netlist spef} $::env(FLAT_VIEW_PARTITIONS) {
  set instances [get_cells -quiet * -filter "ref_name == $module"]
  if {![llength $instances]} {
    error "flat view: $top has no instance of $module"
  }
  foreach instance $instances {
    puts "flat view: $spef at [get_full_name $instance]"
    read_spef -path [get_full_name $instance] $spef
  }
}

# Stop where any driver has no extracted wires, or reaches some of its
# loads without them
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers.*Found ([0-9]+) partially unannotated drivers} $annotation -> unannotated partial]} {
  error "flat view: no parasitic annotation summary to read"
}
if {$unannotated > 0 || $partial > 0} {
  puts $annotation
  error "flat view: $unannotated drivers have no extracted wires and $partial have them in part"
}
puts "flat view: every driver has extracted wires"

# Time the fabric behind its trees, from constraints without the port
# driving cells, which would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Leave the source latency to the SoC, and write the model
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ${top}_$corner $::env(VIEWS_DIR)/${top}_$corner.lib
puts "flat view: $corner view in $::env(VIEWS_DIR)"
