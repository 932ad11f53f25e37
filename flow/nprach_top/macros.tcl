# Partition array

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Find the four partitions
set partitions {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_part$index]
  if {$inst eq "NULL"} {
    utl::error FLW 841 "no partition u_part$index"
  }
  lappend partitions $inst
}
set master [[lindex $partitions 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Check the die against the array
set channel [expr {$die_width - 2 * $width}]
set spine [expr {$die_height - 2 * $height}]
if {abs($channel - $::env(CHANNEL_WIDTH)) > 0.005 || abs($spine - $::env(SPINE_HEIGHT)) > 0.005} {
  utl::error FLW 842 [format "die %.2f x %.2f um does not hold two %.2f x %.2f um partitions around the spine" \
    $die_width $die_height $width $height]
}

# Place them flush with the die corners
# The mirrored orientations turn every partition's pin edge to the spine and its pins to the die centre.
set north [expr {$height + $spine}]
set east [expr {$width + $channel}]
set placements [list \
  u_part0 0 $north R0 \
  u_part1 $east $north MY \
  u_part2 0 0 MX \
  u_part3 $east 0 R180]
foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Report the array
foreach inst $partitions {
  set box [$inst getBBox]
  utl::info FLW 843 [format "%s %s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
utl::info FLW 844 [format "die %.2f x %.2f um (%.3f to 1), channel %.2f um, spine %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $channel $spine]

# Obstruct Metal5 over each partition
# The flow reads a copy of the partition abstract whose obstruction stops at Metal4, and Metal5 is obstructed
# here instead. With Metal5 in the macro's own obstruction, global routing also takes TopMetal1 over the
# partitions away, where the north and south pin wires must run.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
utl::info FLW 845 "Metal5 obstructed over [llength $partitions] partitions"
