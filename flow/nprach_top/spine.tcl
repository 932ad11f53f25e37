# Spine rows, halos and fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site_width 0.48
set row_height 3.78

# Find the spine between the partition rows
set south_top 0
set north_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= [$die yMax] / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set spine_length [expr {[$die xMax] / double($dbu)}]

# Size the halos from the cell area
# The outermost spine rows never take cells, because their rails would reach 0.22 um into the partitions'
# Metal1 obstruction. Of the rows between, what the logic does not need at the target utilization becomes
# a halo along each partition edge, so that the spine keeps its routing room at the partition pins.
proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
set area [cell_area $cells]
set utilization $::env(SPINE_UTILIZATION)
set needed [expr {$area / $utilization / $spine_length}]
set inner_bottom [expr {$south_top / double($dbu) + $row_height}]
set inner_top [expr {$north_bottom / double($dbu) - $row_height}]
set spare [expr {$inner_top - $inner_bottom - $needed}]
set halo [expr {max(0, floor($spare / 2.0 / $row_height)) * $row_height}]
utl::info FLW 862 [format "%d cells of %.0f um2 need %.2f um of rows at %.0f%%, halos %.2f um" [llength $cells] \
  $area $needed [expr {100 * $utilization}] $halo]
if {$spare < 0} {
  utl::warn FLW 863 [format "spine rows are %.2f um short of the target utilization" [expr {-$spare}]]
}

# Keep the rows between the halos only
# The channels between the partitions carry pin wires and get neither cells nor rails, and the halos get
# no rails either.
set row_bottom [expr {$inner_bottom + $halo}]
set row_top [expr {$inner_top - $halo}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($row_bottom * $dbu) || [$box yMax] > round($row_top * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 861 [format "rows from %.2f to %.2f um, %d kept, %d removed" $row_bottom $row_top \
  [llength [$block getRows]] $removed]

# Fence the beam bus stages
# Each stage of beam_pipe gets a fence at 0, 1/3, 2/3 or 1 of the spine, so that no stage floats along its
# 261 wires. Synthesis names the last stage after beam_out, which it drives, so both names are looked for.
set stage_names {
  1 {u_beam_pipe/stage1*}
  2 {u_beam_pipe/stage2*}
  3 {u_beam_pipe/stage3*}
  4 {u_beam_pipe/stage4* u_beam_pipe/beam_out*}
}
dict for {stage patterns} $stage_names {
  set members {}
  foreach inst $cells {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 864 "no registers of beam_pipe stage$stage"
  }
  set width [expr {ceil([cell_area $members] / $utilization / ($row_top - $row_bottom) / $site_width) * $site_width}]
  set centre [expr {($stage - 1) / 3.0 * $spine_length}]
  set left [expr {round(($centre - $width / 2) / $site_width) * $site_width}]
  set left [expr {min(max(0, $left), $spine_length - $width)}]
  set region [odb::dbRegion_create $block beam_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($row_bottom * $dbu)}] \
    [expr {round(($left + $width) * $dbu)}] [expr {round($row_top * $dbu)}]
  set group [odb::dbGroup_create $region beam_stage$stage]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 865 [format "beam_stage%d: %d registers in x = %.2f to %.2f um" $stage [llength $members] \
    $left [expr {$left + $width}]]
}
