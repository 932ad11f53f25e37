# Scan flip-flops

# Swap every flip-flop for its scan twin
# This must run before the power grid, because scan_replace fails on this kit once the grid exists.
set_dft_config -max_chains 4 -clock_mixing no_mix
scan_replace

# Count them
set scan_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
utl::info FLW 821 "$scan_count scan flip-flops"
