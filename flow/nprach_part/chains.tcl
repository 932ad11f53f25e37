# Partition scan chains

# The partition has one clock, clk, so its four chains take every scan flip-flop and mix no clocks. The two
# flops of the reset synchronizer stay plain (flow/nprach_part/scan.tcl leaves them), so no chain holds a
# synchronizer's first stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# Collect the scan flip-flops
set members {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend members [list $x $y $inst]
  }
}
if {[llength $members] == 0} {
  utl::error FLW 911 "no scan flip-flops to stitch"
}

# Order one half strip
# Bands 20 um high, taken from south to north (or north to south on the way back), with x alternating in each
# band, keep every hop short.
proc band_order {entries upward} {
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set index [expr {$y / $band}]
    set key [expr {$upward ? $index : -$index}]
    lappend keyed [list $key [expr {$index % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Cut the flip-flops into four strips of equal count from west to east
# Each chain starts at its scan_in pin on the south edge, runs north through the west half of its strip and
# comes back south through the east half, so that it ends near its scan_out pin.
set members [lsort -integer -index 0 $members]
set size [expr {int(ceil([llength $members] / double($chain_count)))}]
set scan_en [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set index 0} {$index < $chain_count} {incr index} {
  set strip [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
  set half [expr {[llength $strip] / 2}]
  set chain [concat [band_order [lrange $strip 0 [expr {$half - 1}]] 1] [band_order [lrange $strip $half end] 0]]

  # Stitch from scan_in to scan_out
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$in_net eq "NULL"} {
    utl::error FLW 912 "scan_in\[$index\] has no net"
  }
  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Drive scan_out from the last flip-flop through a buffer, in place of the constant that the RTL gives it
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED
  set first [lindex $chain 0]
  set last [lindex $chain end]
  utl::info FLW 913 [format "scan chain %d: %d flip-flops, from (%.0f %.0f) to (%.0f %.0f) um" $index [llength $chain] \
    {*}[lmap v [concat [$first getLocation] [$last getLocation]] {expr {$v / double($dbu)}}]]
}

# Connect the chain buffers' supplies
global_connect
