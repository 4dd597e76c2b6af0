# Hand-off views: abstract LEF and a Liberty timing model of one corner
source flow/settings.tcl

set corner $::env(VIEW_CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build/final.odb
source $platform/setRC.tcl
set views $::env(HANDOFF_DIR)
file mkdir $views/sdc

# constraints
# The SDC's input driver would count into every arc of the model, so the
# views are written from a copy without it. Integration gets both modes.
file copy -force $sdc [file join [file dirname $sdc] shift.sdc] $views/sdc/
set common [open [file join [file dirname $sdc] common.sdc]]
set copy [open $views/sdc/common.sdc w]
foreach line [split [read $common] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $common
close $copy
set ::clock_tree_built 1
read_sdc $views/sdc/[file tail $sdc]
read_spef $build/final_$corner.spef
write_timing_model -library_name shrew_gcd_$corner -cell_name shrew_gcd $views/shrew_gcd_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/shrew_gcd.lef
}
