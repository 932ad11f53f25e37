# Top hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
set view $::env(VIEW_FILE)

# Write the abstract
if {[file extension $view] eq ".lef"} {
  log_cmd write_abstract_lef -bloat_occupied_layers $view
  utl::info FLW 841 "abstract in $view"
  exit
}

# Write the timing model of the one corner loaded
# The functional constraints are read without their driving cells, which the model would count into every arc.
set ::clock_tree_built 1
log_cmd read_sdc $::env(VIEW_SDC)
# Sign-off's extraction of this corner when given, else the flow's nominal one
if {[info exists ::env(VIEW_SPEF)]} {
  log_cmd read_spef $::env(VIEW_SPEF)
} else {
  log_cmd read_spef $::env(RESULTS_DIR)/6_final.spef
}
set_clock_latency -source 0 [all_clocks]
log_cmd write_timing_model -library_name nprach_top_$::env(CORNERS) -cell_name nprach_top $view
utl::info FLW 842 "timing view of the $::env(CORNERS) corner in $view"
