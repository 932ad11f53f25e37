# Partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(PART_ODB)

# Propagate the clock once the tree is built
set stage [file rootname [file tail $::env(PART_ODB)]]
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
log_cmd read_sdc $::env(VIEW_SDC)

# Read the extracted parasitics of the final database, or estimate them
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(PART_ODB)].spef
if {[file exists $spef]} {
  log_cmd read_spef $spef
} else {
  estimate_parasitics -placement
}
utl::info FLW 834 "views from $stage, clock tree [expr {$::clock_tree_built ? {built} : {ideal}}], parasitics [expr {[file exists $spef] ? {extracted} : {estimated}}]"

set view $::env(VIEW_FILE)
file mkdir [file dirname $view]

# Write the timing model of the one corner loaded
# The clock's source latency stays out of the arcs, because the top builds its own tree to the clk pin.
if {[file extension $view] eq ".lib"} {
  set corner $::env(CORNERS)
  set_clock_latency -source 0 [all_clocks]
  log_cmd write_timing_model -library_name nprach_part_$corner -cell_name nprach_part $view
  utl::info FLW 831 "timing view of the $corner corner in $view"
  exit
}

# Write the abstract
# The partition routes on Metal1 to Metal5, so those layers are obstructed over the whole outline. TopMetal1 keeps only the supply stripes, which are pins, and the rest is free for the top.
set raw [file rootname $view].raw.lef
log_cmd write_abstract_lef -bloat_occupied_layers $raw
set stream [open $raw]
set text [read $stream]
close $stream

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append obstruction "    LAYER $layer ;\n     RECT  $outline ;\n"
}
append obstruction "  END\n"
if {![regsub {  OBS\n.*?\n  END\n} $text $obstruction text]} {
  utl::error FLW 832 "no obstruction section in $raw"
}

set stream [open $view w]
puts -nonewline $stream $text
close $stream
file delete $raw
utl::info FLW 833 "abstract in $view, Metal1 to Metal5 obstructed over $outline"
