# Power grid
source flow/settings.tcl

read_db $build/2_floorplan.odb

# supplies
add_global_connection -net $supply_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power $supply_net -ground $ground_net

# core grid
# Rails on met1, vertical met4 straps in the open core between macros and
# horizontal met5 straps across the whole core, over the macros too.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# Each SRAM brings its supplies as met4 rings; the met5 straps that cross
# them are joined to them.
define_pdn_grid -name sram -macro -cells [list $bank_master $store_master] -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# feed points
# The chip grid meets the block at the west and east ends of the met5
# straps, so every end on the die edge is a pin of its supply.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length [expr {round(2 * $strap_width * [$block getDbUnitsPerMicron])}]
foreach name [list $supply_net $ground_net] type {POWER GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  set ends {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      set layer [$box getTechLayer]
      foreach x0 [list [$die xMin] [expr {[$die xMax] - $pin_length}]] {
        set end [list $x0 [$box yMin] [$box yMax]]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x0 + $pin_length && $end ni $ends} {
          lappend ends $end
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer $x0 [$box yMin] [expr {$x0 + $pin_length}] [$box yMax]
          $bpin setPlacementStatus FIRM
        }
      }
    }
  }
}

# Taps are placed by now, so a rail cut short shows here already.
check_power_grid -net $supply_net
check_power_grid -net $ground_net

write_db $build/3_pdn.odb
