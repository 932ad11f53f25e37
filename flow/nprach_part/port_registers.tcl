# Port registers at the SRAM pins

source $::env(FLOW_SCRIPTS)/sram_roles.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]

# Find the flip-flop or tie cell on each SRAM pin
# An input pin is driven by its register or its tie cell, and an output pin loads one. Buffers are left to
# the placer.
proc pin_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set center [lindex [$iterm getAvgXY] 1]
    set input [$iterm isInputSignal]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [[$inst getMaster] getName]
      if {$inst eq $sram || !([string match sg13g2_sdf* $master] || [string match sg13g2_tie* $master])} {
        continue
      }
      if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
        dict lappend found $inst $center
      }
    }
  }
  return $found
}

# Place them in the rows beyond the halo, each under its pin
# A register that serves several pins (a byte mask) goes to their mean. Each takes the row where it
# moves least, and the rows are added until the registers fill no more than 60% of them, which leaves
# room for hold and clock buffers.
dict for {role sram} [sram_roles] {
  set box [$sram getBBox]
  set registers {}
  set total_width 0
  dict for {inst centers} [pin_registers $sram] {
    set width [[$inst getMaster] getWidth]
    set target [expr {round(([tcl::mathop::+ {*}$centers] / [llength $centers] - $width / 2.0 - [$core xMin]) \
      / $site_width) * $site_width + [$core xMin]}]
    lappend registers [list $target $inst $width]
    incr total_width $width
  }
  set row_count [expr {int(ceil($total_width / (0.6 * [$box getDX])))}]

  if {[$sram getOrient] eq "MX"} {
    set first [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set step $row_height
  } else {
    set first [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row_height - 1) * $row_height}]
    set step [expr {-$row_height}]
  }
  set fill {}
  for {set r 0} {$r < $row_count} {incr r} {
    lappend fill [$box xMin]
  }

  foreach register [lsort -integer -index 0 $registers] {
    lassign $register target inst width
    set last [expr {[$core xMin] + ([$box xMax] - $width - [$core xMin]) / $site_width * $site_width}]
    set best ""
    for {set r 0} {$r < $row_count} {incr r} {
      set x [expr {min(max($target, [lindex $fill $r]), $last)}]
      if {$x < [lindex $fill $r]} {
        continue
      }
      if {$best eq "" || abs($x - $target) < [lindex $best 0]} {
        set best [list [expr {abs($x - $target)}] $r $x]
      }
    }
    if {$best eq ""} {
      utl::error FLW 851 "$role: no room for [$inst getName] in $row_count rows"
    }
    lassign $best - r x
    set y [expr {$first + $r * $step}]
    set row_index [expr {($y - [$core yMin]) / $row_height}]
    $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset fill $r [expr {$x + $width}]
  }
  utl::info FLW 852 [format "%s: %d registers in %d rows from y = %.2f um" $role [llength $registers] $row_count \
    [expr {$first / double($dbu)}]]
}

# Keep the rest of the logic out of the channels
# Soft blockages over each channel between two facing SRAMs stop global placement from filling it with
# logic whose nets then crowd the channel's east mouth or cross the SRAMs. Detailed placement ignores them,
# so the clock buffers and hold cells of the port registers still go into the free middle rows.
set column {}
dict for {role sram} [sram_roles] {
  if {$role ne "S1"} {
    lappend column [$sram getBBox]
  }
}
set column [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $column]
set halo_x [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
for {set index 1} {$index < [llength $column]} {incr index} {
  set lower [lindex $column [expr {$index - 1}]]
  set upper [lindex $column $index]
  set bottom [expr {[$lower yMax] + $halo}]
  set top [expr {[$upper yMin] - $halo}]
  if {$top - $bottom < 5 * $row_height} {
    continue
  }
  set right [expr {max([$lower xMax], [$upper xMax]) + $halo_x}]
  set blockage [odb::dbBlockage_create $block [$core xMin] $bottom $right $top]
  $blockage setSoft
  utl::info FLW 853 [format "soft blockage over the channel (%.2f %.2f) (%.2f %.2f)" \
    [expr {[$core xMin] / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] \
    [expr {$top / double($dbu)}]]
}
