# Checks that stop the flow
set block [ord::get_db_block]

# placement
# check_placement judges the cells around the macros. The macros themselves
# must lie inside the die, on the manufacturing grid and apart.
check_placement -verbose
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax]
      || [$box yMax] > [$die yMax] || [$box xMin] % $grid || [$box yMin] % $grid} {
    error "placement: macro [$inst getName] lies off the die or off the grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "placement: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# constraints
# Every endpoint must be timed, with one clock on each register.
tee -variable setup_log {check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
if {[string trim $setup_log] ne ""} {
  error "constraints: check_setup is not clean"
}
