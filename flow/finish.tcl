# Filler cells and the final database
source flow/settings.tcl
source flow/settings_route.tcl

read_db $build/5_6_limits.odb

# filler
# Decap goes first and plain fill closes the gaps. Both hold only li1 and
# the met1 rails, so they can follow detailed routing.
filler_placement $fill_masters
check_placement -verbose
global_connect

# supplies
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
report_design_area

write_db $build/final.odb
write_def $build/final.def

# netlist and parasitics
# Extraction drops the router's patches from the database in memory, so it
# follows the writes above.
write_verilog $build/final.v
source flow/rcx.tcl
extract_corners $build/final
