# Top scan chains

set block [ord::get_db_block]
set chain_ports {clk {16 17} bus_clk {18 19} reg_clk {20}}

# Trace a clock pin back to its port through the clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_slgcp_1"} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Sort the scan flip-flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_ports $port]} {
    utl::error FLW 901 "[$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend flops $port $inst
}

# Cut each clock's flip-flops into chains by height
# Every chain runs from west to east, up and down columns 20 um wide, so that it starts at its scan_in pin,
# ends at its scan_out pin at the other spine end, and every hop stays short.
set column [expr {20 * [$block getDbUnitsPerMicron]}]
set scan_en [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
dict for {clock indexes} $chain_ports {
  set members {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set bin [expr {$x / $column}]
    lappend members [list $y $bin [expr {$bin % 2 ? -$y : $y}] $inst]
  }
  set members [lsort -integer -index 0 $members]
  set size [expr {int(ceil([llength $members] / double([llength $indexes])))}]
  foreach index $indexes {
    set part [lrange $members 0 [expr {$size - 1}]]
    set members [lrange $members $size end]
    set chain [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $part]] {lindex $entry 3}]

    # Keep a synchronizer's first stage off the chain end
    if {[string match {*u_rst_*/stage1*} [[lindex $chain end] getName]] || \
        [string match {*u_sync*/stage1*} [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    # Stitch from scan_in to scan_out
    set previous [[$block findBTerm scan_in\[$index\]] getNet]
    foreach inst $chain {
      [$inst findITerm SCE] connect $scan_en
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Drive scan_out from the last flip-flop in place of the tie cell
    set out_net [[$block findBTerm scan_out\[$index\]] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 902 "scan chain $index on $clock: [llength $chain] flip-flops"
  }
}
