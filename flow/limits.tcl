# Slew and capacitance repair on the final ECO's route
source flow/settings.tcl
source flow/settings_route.tcl
source flow/rcx.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/5_5_eco.odb
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_corners {label} {
  foreach corner $::corners {
    puts [format "%s, %s: worst setup slack %.3f ns, setup tns %.2f ns, worst hold slack %.3f ns, hold tns %.2f ns" \
      $label $corner [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts "$label: violators: max slew [sta::max_slew_violation_count],\
    max capacitance [sta::max_capacitance_violation_count]"
}

# Every pin over its slew or capacitance limit, from the checks' report.
proc violating_pins {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators -max_count 1000 -no_line_splits
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
        error "limits: cannot read the check line: $line"
      }
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc find_iterm {pin} {
  set slash [string last / $pin]
  set inst_name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "limits: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "limits: no pin $pin"
  }
  return $iterm
}

# parasitics of the final ECO's route
foreach corner $corners {
  read_spef -corner $corner $build/reports/eco_final_after_$corner.spef
}
report_corners "routed"
set antenna_nets_before [check_antennas]

# nets over their limits
# repair_design in the ECO stages sees a violation on the extracted
# parasitics but places its buffers on the net's Steiner tree, which can be
# far shorter than the routed wire, so it may insert nothing, and such a
# net leaves the final ECO over its limit.
set drivers [dict create]
foreach pin [violating_pins] {
  set net [[find_iterm $pin] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "limits: the net of $pin has no driver"
  }
  dict set drivers [$net getName] $driver
}
puts "limits: [dict size $drivers] nets over their slew or capacitance limit"
if {[dict size $drivers] == 0} {
  write_db $build/5_6_limits.odb
  exit
}

# buffers beside the drivers
# Each buffer takes every load of its net, diodes included, so the driver
# keeps only the short wire to the buffer. Its size is the smallest whose
# slow-corner capacitance limit (pF, from the ss Liberty) is twice the
# net's extracted capacitance.
# A buffer at a macro pin stands as far out as the capture registers, clear
# of the gcell row that the macro edge cuts.
set buffer_limits {sky130_fd_sc_hd__buf_2 0.199 sky130_fd_sc_hd__buf_4 0.353 sky130_fd_sc_hd__buf_8 5.0}
set macro_standoff 11.7
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
proc net_capacitance {name} {
  return [expr {[[get_nets $name] capacitance [sta::find_scene slow] max] * 1e12}]
}
proc buffer_point {driver} {
  lassign [$driver getAvgXY] found x y
  set inst [$driver getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set offset [expr {round($::macro_standoff * $::dbu)}]
  set gaps [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  switch $side {
    west {return [list [expr {[$box xMin] - $offset}] $y]}
    east {return [list [expr {[$box xMax] + $offset}] $y]}
    south {return [list $x [expr {[$box yMin] - $offset}]]}
    north {return [list $x [expr {[$box yMax] + $offset}]]}
  }
}

# The incremental route runs the router's default congestion iterations,
# as in the ECO stages, so that no new guide overflows across a macro.
global_route -start_incremental -allow_congestion
set changed {}
dict for {name driver} $drivers {
  set net [$block findNet $name]
  set capacitance [net_capacitance $name]
  set master ""
  foreach {candidate limit} $buffer_limits {
    if {$limit >= 2 * $capacitance} {
      set master $candidate
      break
    }
  }
  if {$master eq ""} {
    error "limits: no buffer can drive $name ($capacitance pF)"
  }
  set stem [string map {/ _ . _ [ _ ] {} \\ {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${stem}_limit_buffer]
  set output [odb::dbNet_create $block ${stem}_limited]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [buffer_point $driver] x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "limits: %s (%.4f pF) gets %s at (%.1f, %.1f)" $name $capacitance $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  lappend changed $net $output
}

# legalization
# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# routing
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -verbose
set_thread_count $::env(ROUTE_THREADS)
set reroute_end_iteration 64
set route_tries 8
set drc_report $build/reports/limits_drc.rpt
source flow/route_procs.tcl
set markers [route limits]
set antenna_nets [check_antennas -report_file $build/reports/antennas_limits.rpt]
puts "limits: $markers router violations, $antenna_nets nets with antenna violations, $antenna_nets_before before"
if {![design_is_routed -verbose]} {
  write_db $build/5_6_limits-failed.odb
  error "limits: some nets are not routed"
}
global_connect

write_db $build/5_6_limits.odb

# timing
# Extraction follows the write, because it changes the wires in memory.
extract_corners $build/reports/limits_after
foreach corner $corners {
  read_spef -corner $corner $build/reports/limits_after_$corner.spef
}
report_corners "after the buffers"
report_check_types -max_slew -max_capacitance -violators -max_count 20
set left [llength [violating_pins]]
if {$left > 0 || $markers > 0 || $antenna_nets > $antenna_nets_before} {
  file rename -force $build/5_6_limits.odb $build/5_6_limits-failed.odb
  error "limits: $left pins over their limits, $markers router violations, $antenna_nets nets with antenna violations"
}
