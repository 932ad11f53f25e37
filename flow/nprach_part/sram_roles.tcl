# SRAM roles

# Map S0 to S2 and G0, G1 to their instances
# The SRAMs are found by master, and the role comes from the instance name (u_storeK, or lane K).
proc sram_roles {} {
  set roles {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_1P_* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {u_store([0-9]+)} $name -> index]} {
      dict set roles S$index $inst
    } elseif {[regexp {lane\W*([0-9]+)} $name -> index]} {
      dict set roles G$index $inst
    } else {
      utl::error FLW 801 "SRAM $name has no role in the floorplan"
    }
  }
  foreach role {S0 S1 S2 G0 G1} {
    if {![dict exists $roles $role]} {
      utl::error FLW 802 "no SRAM found for $role"
    }
  }
  return $roles
}
