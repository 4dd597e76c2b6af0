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
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $build/reports

# layer adjustments
# met1 holds the cell pins under the rails and met2 their escapes, so both
# keep some tracks free for the detailed router. Larger reserves overflowed
# on this design with signals held to met1 to met4 (run R13).
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# overflow
# The router leaves no capacity in the gcells that an SRAM's north or east
# edge cuts, and the place stage keeps cells out of them (run R28), so any
# overflowed edge stops the flow. The check still tells how many lie on
# gcells cut by a macro edge.
set route_overflow_limit 0
proc check_overflow {route_log report_file} {
  if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    error "global route: no congestion summary found"
  }
  # The router writes no congestion report when nothing overflows.
  if {$overflow == 0} {
    puts "global route: no overflow"
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set report [open $report_file]
  set text [read $report]
  close $report
  set pin_edge 0
  set elsewhere 0
  set pattern {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
  foreach {match amount x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    set cut 0
    foreach edge $edges {
      lassign $edge left bottom right top
      if {$x1 > $left && $x0 < $right && (($y0 < $bottom && $bottom < $y1) || ($y0 < $top && $top < $y1))} {
        set cut 1
      }
      if {$y1 > $bottom && $y0 < $top && (($x0 < $left && $left < $x1) || ($x0 < $right && $right < $x1))} {
        set cut 1
      }
    }
    if {$cut} {
      incr pin_edge $amount
    } else {
      incr elsewhere $amount
    }
  }
  if {[regexp -all {violation type:} $text] != [llength [regexp -all -inline $pattern $text]] / 6} {
    error "global route: a congestion entry of $report_file could not be read"
  }
  puts "global route: overflow $overflow, in the congestion report $pin_edge on gcells cut by a macro edge and $elsewhere elsewhere"
  if {$overflow > 0 && ($elsewhere > 0 || $overflow > $::route_overflow_limit)} {
    write_db $::build/5_1_grt-failed.odb
    error "global route: $overflow overflowed edges, see $report_file"
  }
}

# global routing
tee -variable route_log [list global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion.rpt]
check_overflow $route_log $build/reports/congestion.rpt

# repair on global-route parasitics
# Wires after global routing are longer than the placement estimate, so
# slew, setup and hold are repaired again at both corners. Each fresh
# route lays some nets longer than the one before, so slew and capacitance
# are repaired with a margin of 20%. Without it the stage ended with 170
# slew and 38 capacitance violators (run R33), with it 30 and 10 (run R35).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_iterations $setup_iterations
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# antennas
# Diodes go in on the guides, so that the detailed route lays their nets
# with all the others. On a detailed route repair_antennas destroys the
# wires of every net that it gives diodes, which costs a second full
# routing pass (run R21). With its defaults on the guides it inserted
# 18,466 diodes and 5,248 jumpers and its rerouting had not ended after
# 40 minutes (run R13). With one iteration, no ratio margin and no jumpers
# it gave R20's global route 12,223 diodes for 4,459 violating nets in
# 8 minutes and left 626 nets violating on the guides (run R23); the
# detailed route's own antenna count judges the rest.
set cells [llength [[ord::get_db_block] getInsts]]
repair_antennas $diode_master -iterations 1 -ratio_margin 0 -diode_only -allow_congestion
puts "global route: [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] diodes added on the guides"

# last slew and capacitance repair
# The timing repair and the diodes left 216 slew and 45 capacitance
# violators (run R33), so slew and capacitance are repaired once more, and
# setup after it, since its buffers cost one path 0.9 ns (run R35). An
# incremental route prints no congestion summary, so the design is routed
# afresh and checked again.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_iterations $setup_iterations
detailed_placement
check_placement -verbose
tee -variable route_log [list global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion_repair.rpt]
check_overflow $route_log $build/reports/congestion_repair.rpt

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
