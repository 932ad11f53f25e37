# Rows around the SRAMs

# Cut the rows under each SRAM and its halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Report the utilization over the rows that are left
# This counts the standard cells after scan replacement against the core less the SRAMs, their halos and
# any cut row, and gives the core width that 52% would take at the present height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set blocked [expr {$core_width * $core_height - $row_area}]
set target_width [expr {($cell_area / 0.52 + $blocked) / $core_height}]
utl::info FLW 831 [format "standard cells %.0f um2 on %.0f um2 of rows: utilization %.1f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
utl::info FLW 832 [format "52%% would take a core %.2f um wide at %.2f um high (now %.2f um)" \
  $target_width $core_height $core_width]
