# Global routing and antenna repair
source flow/settings.tcl
source flow/settings_route.tcl

define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/5_cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $build/reports

# layer adjustments
# met1 holds the cell pins under the rails and met2 their escapes, so both
# keep a large share of their tracks free for the detailed router. met3 and
# met4 carry the long wires and lose only what the macros' channels need.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# global routing
tee -variable route_log [list global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion.rpt]
if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> horizontal vertical overflow]} {
  error "global route: no congestion report found"
}
puts "global route: overflow $overflow (at most $horizontal on a horizontal edge, $vertical on a vertical one)"
if {$overflow > 0} {
  write_db $build/5_1_grt-failed.odb
  error "global route: $overflow overflowed edges, see $build/reports/congestion.rpt"
}

# antennas
# The ratio margin leaves room for the detours that detailed routing adds.
repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/antennas_global.rpt

# timing
estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "%s: worst setup slack %.3f ns, setup tns %.2f ns, worst hold slack %.3f ns" \
    $corner [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min]]
}
puts "violators: max slew [sta::max_slew_violation_count],\
  max capacitance [sta::max_capacitance_violation_count]"

write_db $build/5_1_grt.odb
