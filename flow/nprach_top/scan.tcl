# Scan flip-flops

# Swap every flip-flop for its scan twin
# This must run before the power grid, because scan_replace fails on this kit once the grid exists.
scan_replace
set scan_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
utl::info FLW 851 "$scan_count scan flip-flops"
