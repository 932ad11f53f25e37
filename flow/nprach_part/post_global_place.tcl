# After global placement

# Stitch the scan chains
source $::env(FLOW_SCRIPTS)/chains.tcl

# Release the SRAM port registers and tie cells
# They were fixed at their SRAM pins for global placement. Repair may now size and buffer them, because a read
# register drives a wire of up to 1 mm into the logic area, and detailed placement legalizes what it changes.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 914 "$released port registers and tie cells released"
