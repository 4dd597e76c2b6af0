# Worst setup paths of a routed database on its extracted parasitics
# Reads ROUTED_DB (default build/flow/5_route.odb) and, for each corner,
# ROUTED_SPEF_PREFIX_CORNER.spef (default build/flow/5_route), and prints
# the worst setup path at the slow corner with slews, loads and fanouts,
# the worst endpoints of each path group, and the placement of the cells
# on that path with the half-perimeter of the nets they drive.
source flow/settings.tcl
source flow/settings_route.tcl
set db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build/5_route.odb"}]
set prefix [expr {[info exists ::env(ROUTED_SPEF_PREFIX)] ? $::env(ROUTED_SPEF_PREFIX) : "$build/5_route"}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $db
set ::clock_tree_built 1
read_sdc $sdc
foreach corner $corners {
  read_spef -corner $corner ${prefix}_$corner.spef
}
report_checks -path_delay max -scene slow -fields {slew cap input_pins fanout} -digits 3
report_checks -path_delay max -scene slow -group_path_count 5 -endpoint_path_count 1 -format end

# placement along the worst path
set path [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1] 0]
set block [ord::get_db_block]
puts "placement along the worst path (cell, location in um, half-perimeter of the net it drives in um)"
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[sta::sta_to_db_pin $pin] getNet]
  lassign [$inst getLocation] x y
  set x0 {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    if {$x0 eq {}} {
      lassign [list $px $px $py $py] x0 x1 y0 y1
    } else {
      set x0 [expr {min($x0, $px)}]
      set x1 [expr {max($x1, $px)}]
      set y0 [expr {min($y0, $py)}]
      set y1 [expr {max($y1, $py)}]
    }
  }
  puts [format "  %s (%s) at %.0f %.0f, %.0f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {(($x1 - $x0) + ($y1 - $y0)) / 1000.0}]]
}
