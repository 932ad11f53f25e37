# Netlist for the shift simulation

read_db $::env(SCAN_ODB)

# Leave out cells without signal pins
# Fill, decap and tap cells carry only supplies, and the shift simulation has no use for them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "write_netlist: [llength $physical] masters without signal pins left out"

# Rename nets that share a name with an instance
# Verilog keeps nets and instances in one name space, and buffers inserted with the same base name for both
# give such pairs. Only this session's copy of the database changes.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set suffix 0
    while {[$block findNet "${name}_net$suffix"] ne "NULL"} {
      incr suffix
    }
    $net rename "${name}_net$suffix"
    incr renamed
  }
}
puts "write_netlist: $renamed nets renamed apart from instances of the same name"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "write_netlist: wrote $::env(SCAN_NETLIST)"
