# Netlist of a database for the scan shift simulation
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Taps, filler and decaps have supply pins only and no simulation model.
set removed 0
foreach inst [$block getInsts] {
  set supply_only 1
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set supply_only 0
      break
    }
  }
  if {$supply_only} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan netlist: $removed cells without signal pins left out"

write_verilog $::env(SCAN_NETLIST)
