# SRAM read and write path slack of a routed database on its extracted parasitics
# Reads SRAM_PATHS_DB (default build/flow/final.odb) and, for each corner,
# SRAM_PATHS_SPEF_PREFIX_CORNER.spef (default build/flow/final). With
# SRAM_PATHS_SPEF_PREFIX set to "global_route" the parasitics are estimated
# from the database's global route instead. SRAM_PATHS_SDC replaces the
# functional mode's constraints.
source flow/settings.tcl
source flow/settings_route.tcl
set db [expr {[info exists ::env(SRAM_PATHS_DB)] ? $::env(SRAM_PATHS_DB) : "$build/final.odb"}]
set prefix [expr {[info exists ::env(SRAM_PATHS_SPEF_PREFIX)] ? $::env(SRAM_PATHS_SPEF_PREFIX) : "$build/final"}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $db
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SRAM_PATHS_SDC)] ? $::env(SRAM_PATHS_SDC) : $sdc}]
if {$prefix eq "global_route"} {
  source flow/layer_rc.tcl
  estimate_parasitics -global_routing
} else {
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# macros
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] != 8} {
  error "expected 8 SRAM macros, found [llength $macros]"
}

# worst slack of each path kind by macro
# Read paths start at the macro's clock and pass its data outputs. Write
# paths end at its data, address, mask and enable inputs, so the setup
# and hold checks there carry the SRAM budget of the constraints.
proc worst_slack {kind scene macro} {
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![string match clk* [get_property $pin lib_pin_name]]} {
      lappend inputs $pin
    }
  }
  switch $kind {
    read_setup { set paths [find_timing_paths -path_delay max -scene $scene -through $outputs] }
    read_hold { set paths [find_timing_paths -path_delay min -scene $scene -through $outputs] }
    write_setup { set paths [find_timing_paths -path_delay max -scene $scene -to $inputs] }
    write_hold { set paths [find_timing_paths -path_delay min -scene $scene -to $inputs] }
  }
  if {[llength $paths] == 0} {
    error "[get_full_name $macro]: no $kind path at $scene"
  }
  return [list [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

puts "SRAM path slack in ns (macro, kind, corner, slack, endpoint)"
set worst [dict create]
foreach macro $macros {
  foreach {kind scene} {read_setup slow write_setup slow read_hold fast write_hold fast} {
    lassign [worst_slack $kind $scene $macro] slack endpoint
    puts [format "  %-40s %-11s %-4s %7.3f %s" [get_full_name $macro] $kind $scene $slack $endpoint]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
}
dict for {kind slack} $worst {
  puts [format "SRAM worst %s: %.3f ns" $kind $slack]
}
set late [dict filter $worst script {kind slack} {expr {$slack < 0}}]
if {[dict size $late] > 0} {
  error "SRAM paths with negative slack: $late"
}
