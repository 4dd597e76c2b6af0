# Global placement trial on the power-grid database, with the place stage's knobs
# PLACE_TRIAL_DB names the database to write. PLACE_TRIAL_STITCH is quick (the
# flow's order: chains stitched on the initial placement, then the full
# placement), after (full placement, then chains stitched on it), split
# (chains stitched on the initial placement, scan enable tree after the full
# placement).
# PLACE_TRIAL_DENSITY and PLACE_TRIAL_ROUTABILITY (0 or 1) set the full
# global_placement.
source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/3_pdn.odb
source $platform/setRC.tcl
read_sdc $sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set stitch [expr {[info exists ::env(PLACE_TRIAL_STITCH)] ? $::env(PLACE_TRIAL_STITCH) : "quick"}]
set density [expr {[info exists ::env(PLACE_TRIAL_DENSITY)] ? $::env(PLACE_TRIAL_DENSITY) : $place_density}]
set options {}
if {![info exists ::env(PLACE_TRIAL_ROUTABILITY)] || $::env(PLACE_TRIAL_ROUTABILITY)} {
  lappend options -routability_driven
}
if {$stitch ni {quick after split}} {
  error "place trial: PLACE_TRIAL_STITCH is '$stitch'"
}
puts "place trial: stitch $stitch, density $density, options $options"

set file [open flow/stitch.tcl]
set stitch_script [read $file]
close $file
set enable_start [string first "# scan enable tree" $stitch_script]
if {$enable_start < 0} {
  error "place trial: flow/stitch.tcl has no scan enable tree"
}
if {$stitch in {quick split}} {
  global_placement -skip_nesterov_place -density $density
}
if {$stitch eq "quick"} {
  source flow/stitch.tcl
}
if {$stitch eq "split"} {
  eval [string range $stitch_script 0 [expr {$enable_start - 1}]]
}

global_placement {*}$options -density $density

if {$stitch eq "after"} {
  source flow/stitch.tcl
}
if {$stitch eq "split"} {
  eval [string range $stitch_script $enable_start end]
}
write_db $::env(PLACE_TRIAL_DB)
