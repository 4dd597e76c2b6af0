# First global route of a clock-tree database as the flow runs it
source flow/settings.tcl
source flow/settings_route.tcl

define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(PROBE_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc report_slack {label} {
  estimate_parasitics -placement
  foreach corner $::corners {
    puts [format "%s, %s: worst setup slack %.3f ns, setup tns %.2f ns, worst hold slack %.3f ns" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

# blockages in the cut gcells
# A database placed without them gets them here, and the legalizer moves
# the cells out.
if {$::env(PROBE_BLOCKAGES)} {
  report_slack "before the blockages"
  source flow/sram_edges.tcl
  detailed_placement
  check_placement -verbose
  report_slack "after the blockages"
}

# global routing as in the global-route stage
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(PROBE_OUT).rpt
write_db $::env(PROBE_OUT).odb
