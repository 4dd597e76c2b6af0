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
set drc_report $build/reports/route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args

# antennas
# A diode costs another routing pass, so one round follows only where
# routed wires still break the ratio.
set antenna_nets [check_antennas -report_file $build/reports/antennas_routed.rpt]
if {$antenna_nets > 0 && [repair_antennas $diode_master]} {
  global_connect
  detailed_route {*}$route_args
  set antenna_nets [check_antennas -report_file $build/reports/antennas_routed.rpt]
}

# violations
set markers 0
set report [open $drc_report]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "detailed route: $markers router violations, $antenna_nets nets with antenna violations"
if {![design_is_routed -verbose]} {
  error "detailed route: some nets are not routed"
}
report_design_area

write_db $build/5_route.odb
