# Global-route overflow of a placed database, near the SRAMs and elsewhere
# Usage: make route-probe (PROBE_DB, default build/flow/4_place.odb)
source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(PROBE_DB)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The layer adjustments of the global-route stage. The clock nets have no
# tree yet, so this compares placements only.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
tee -variable route_log [list global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(PROBE_REPORT)]
if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "route probe: no congestion summary found"
}

# overflowed gcells within 20 um of a macro
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
set report [open $::env(PROBE_REPORT)]
set text [read $report]
close $report
set near 0
set elsewhere 0
set pattern {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
foreach {match amount x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
  set close 0
  foreach macro $macros {
    lassign $macro left bottom right top
    if {$x1 > $left - 20 && $x0 < $right + 20 && $y1 > $bottom - 20 && $y0 < $top + 20} {
      set close 1
    }
  }
  if {$close} {
    incr near $amount
  } else {
    incr elsewhere $amount
  }
}
puts "route probe: overflow $overflow, in the congestion report $near within 20 um of a macro and $elsewhere elsewhere"
