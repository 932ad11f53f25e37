# Partition pins on the spine edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set track 0.48

# Order the pins by interface
# The interfaces on either side of clk hold about the same number of pins, so the clock pin lands near
# the middle of the row. Each bus keeps its bits in order.
set order {smp_valid smp_ready smp_first smp_start smp_data hop_addr hop_offset cfg_enable cfg_reps
  cfg_format cfg_threshold rst_n scan_en test_mode clk scan_in scan_out nf_valid nf_floor det_valid det_ready
  det_data}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} [$bterm getName] -> base index
  dict lappend ports $base [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
}
set names {}
foreach base $order {
  if {![dict exists $ports $base]} {
    utl::error FLW 811 "no port $base"
  }
  foreach bit [lsort -integer -index 0 [dict get $ports $base]] {
    lappend names [lindex $bit 1]
  }
  dict unset ports $base
}
if {[dict size $ports]} {
  utl::error FLW 812 "no place for [dict keys $ports]"
}

# Spread them over the east half
# Keep 20 um clear of the centre line and of the corner, on a whole number of tracks.
set first [expr {ceil(($die_left + $die_right) / 2.0 / $track + 20.0 / $track) * $track}]
set last [expr {floor(($die_right - 20.0) / $track) * $track}]
set pitch [expr {floor(($last - $first) / ([llength $names] - 1) / $track) * $track}]
if {$pitch < 2 * $track} {
  utl::error FLW 813 "pin pitch $pitch um is under two tracks"
}
set start [expr {$first + round(($last - $first - $pitch * ([llength $names] - 1)) / 2.0 / $track) * $track}]

# Place them on Metal2 and Metal4 in turn
set index 0
foreach name $names {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  set x [format %.2f [expr {$start + $index * $pitch}]]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.20 0.80} -force_to_die_boundary
  incr index
}
utl::info FLW 814 [format "%d pins from x = %.2f um at a pitch of %.2f um, clk at x = %.2f um" \
  [llength $names] $start $pitch [expr {$start + [lsearch $names clk] * $pitch}]]
