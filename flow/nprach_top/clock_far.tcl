# Buffer the far registers of the clock trees' leaf nets
#
# In run top-route-4, sign-off read a clock slew of 305 ps against 150 ps at the typical corner on the leaf net
# clknet_4_14_0_reg_clk, whose five registers lie up to 1.6 mm apart (x = 2,047 to 3,652 um): the tree builder
# clusters registers within 50 um, and a register placed far from the rest of its domain gets a branch of its
# own from a high level of the tree. Each register that stands more than CLOCK_FAR_UM (600 um, Manhattan)
# from its driving clock buffer gets a buffer at the centre of such registers. The registers behind it are
# clocked a buffer later, which the repair that follows sees. CLOCK_FAR_DRY_RUN lists them without a change.
set far_um [expr {[info exists ::env(CLOCK_FAR_UM)] ? $::env(CLOCK_FAR_UM) : 600}]
set dry_run [expr {[info exists ::env(CLOCK_FAR_DRY_RUN)] && $::env(CLOCK_FAR_DRY_RUN)}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] - dx dy
  set far {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $far_um} {
      lappend far $iterm
      incr sx $x
      incr sy $y
    }
  }
  if {![llength $far]} {
    continue
  }
  set cx [expr {$sx / double([llength $far]) / $dbu}]
  set cy [expr {$sy / double([llength $far]) / $dbu}]
  set names [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  utl::info FLW 895 [format "%s: %d of its registers over %d um from %s, buffered at (%.1f, %.1f): %s" \
    [$net getName] [llength $far] $far_um [[$driver getInst] getName] $cx $cy [join $names " "]]
  if {!$dry_run} {
    set buffer_net [insert_buffer -buffer_cell sg13g2_buf_8 -location [list $cx $cy] \
      -load_pins [lmap name $names {sta::find_pin $name}] -buffer_name clock_far -net_name clock_far_net]
    incr split
  }
}
foreach net [$block getNets] {
  if {[string match clock_far_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}
utl::info FLW 896 "clock nets with far registers buffered: $split"
