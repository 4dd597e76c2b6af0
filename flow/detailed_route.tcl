# Detailed routing
source flow/settings.tcl
source flow/settings_route.tcl

read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
  error "detailed route: $build/5_1_grt.odb holds no global routes"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

# routing
# The router runs its own schedule, which ends at zero violations or after
# 64 passes, and flow/route_watch.sh stops the stage if the counts stop
# falling. The bounded route of six passes that the flow used before left
# 4,319 (run R18) to 8,023 (run R20) violations to the ECO stage.
set drc_report $build/reports/route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
proc count_markers {drc_report} {
  set markers 0
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr markers
    }
  }
  close $report
  return $markers
}
detailed_route {*}$route_args
set markers [count_markers $drc_report]

# antennas
# A diode costs another routing pass, so one round follows only where
# routed wires still break the ratio, and only on a route without
# violations: on any other the diodes' wires would go through the same
# unfinished passes again.
set antenna_nets [check_antennas -report_file $build/reports/antennas_routed.rpt]
if {$markers == 0 && $antenna_nets > 0 && [repair_antennas $diode_master]} {
  global_connect
  detailed_route {*}$route_args
  set markers [count_markers $drc_report]
  set antenna_nets [check_antennas -report_file $build/reports/antennas_routed.rpt]
}

# violations
puts "detailed route: $markers router violations, $antenna_nets nets with antenna violations"
if {![design_is_routed -verbose]} {
  write_db $build/5_route-failed.odb
  error "detailed route: some nets are not routed"
}
report_design_area

write_db $build/5_route.odb
