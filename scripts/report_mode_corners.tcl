# Worst setup and hold slack of one mode at one corner on a placed or routed database
# Usage: MODE=func CORNER=ss openroad -no_init -exit scripts/report_mode_corners.tcl (env PLACED_DB)
source flow/settings.tcl

set placed_db build/flow/4_place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
}
set mode $::env(MODE)
set corner $::env(CORNER)
set mode_sdc constraints/$mode.sdc
set corner_libs [dict create \
  ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![file exists $mode_sdc] || ![dict exists $corner_libs $corner]} {
  error "unknown mode $mode or corner $corner"
}

read_liberty [dict get $corner_libs $corner]
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $placed_db
source $platform/setRC.tcl
read_sdc $mode_sdc
estimate_parasitics -placement

# With ideal clocks before the tree, hold has no skew in it.
tee -variable setup_line {report_worst_slack -max -digits 3}
tee -variable hold_line {report_worst_slack -min -digits 3}
if {![regexp {worst slack max (\S+)} $setup_line -> setup] || ![regexp {worst slack min (\S+)} $hold_line -> hold]} {
  error "no worst slack reported"
}
puts "mode $mode corner $corner setup $setup hold $hold"
report_tns
