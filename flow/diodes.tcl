# Extra diodes on the nets that the antenna repair leaves
# repair_antennas skips a net that already has a diode (GRT-0243), so the
# diode stage stalls on long met3 nets whose few diodes are not enough.
# Run R37 ended its second round with 26 such nets. This stage reads each
# violation from check_antennas, works out the diode area that the
# technology LEF's side-area rule asks for, places the missing diodes
# beside the violating pin and routes the nets again.
source flow/settings.tcl
source flow/settings_route.tcl

read_db $build/5_3_antenna.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $build/reports
set block [ord::get_db_block]

set_thread_count $::env(ROUTE_THREADS)
set reroute_end_iteration 64
set route_tries 8
set drc_report $build/reports/diodes_drc.rpt
source flow/route_procs.tcl

# side-area rule of met1 to met5
# ANTENNADIFFSIDEAREARATIO PWL ((0 400) (0.0125 400) (0.0225 2609)
# (22.5 11600)): 400 without a diode, then 2,609 plus 400 for each um2 of
# diode area over 0.0225. Diodes are sized for the ratio plus 15%, since
# the nets are routed again.
set diode_master_db [[ord::get_db] findMaster $diode_master]
set diode_area 0.4347
set ratio_margin 1.15
proc diode_area_for {ratio} {
  if {$ratio <= 400.0} {
    return 0.0
  }
  if {$ratio <= 2609.0} {
    return 0.0225
  }
  return [expr {($ratio - 2609.0) / 400.0 + 0.0225}]
}

# violations
# One entry per violating pin and layer: net, pin, partial ratio and the
# ratio that the pin's present diode area allows.
proc read_violations {report_file} {
  set violations {}
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {[regexp {Required ratio:\s+([0-9.]+) \(Side area\) \(VIOLATED\)} $line -> allowed]} {
      lappend violations [list $net $pin $ratio $allowed]
    } elseif {[string match "*VIOLATED*" $line]} {
      error "diodes: a violation other than a side-area ratio: $line"
    }
  }
  close $report
  return $violations
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "diodes: no net $name"
  }
  return $net
}
proc find_iterm {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "diodes: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "diodes: no pin $name"
  }
  return $iterm
}

# rounds
# Each round's routing pass can break nets that passed before, so the stage
# goes on while the count falls. R40's third round ended on 6 nets that its
# own routing pass had broken.
set diode_rounds 5
set added 0
set antenna_nets [check_antennas -report_file $build/reports/antennas_diodes0.rpt]
puts "diodes: $antenna_nets nets with antenna violations on the diode stage's route"
for {set round 0} {$round < $diode_rounds && $antenna_nets > 0} {incr round} {
  # diodes needed by each net, at its worst pin
  set plan [dict create]
  foreach violation [read_violations $build/reports/antennas_diodes$round.rpt] {
    lassign $violation net_name pin ratio allowed
    set missing [expr {[diode_area_for [expr {$ratio * $ratio_margin}]] - [diode_area_for $allowed]}]
    set count [expr {max(1, int(ceil($missing / $diode_area)))}]
    if {![dict exists $plan $net_name] || [lindex [dict get $plan $net_name] 1] < $count} {
      dict set plan $net_name [list $pin $count]
    }
  }
  if {[dict size $plan] == 0} {
    error "diodes: check_antennas counted $antenna_nets nets, and its report names no violation"
  }

  global_route -start_incremental -allow_congestion
  set nets {}
  set new_insts {}
  dict for {net_name entry} $plan {
    lassign $entry pin count
    set net [find_net $net_name]
    set box [[find_iterm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $diode_master_db "ANTENNA_ECO_$added"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm DIODE] connect $net
      lappend new_insts $inst
      incr added
    }
    lappend nets $net
    puts "diodes: round $round, $count on [$net getName] beside $pin"
  }

  # only diodes move
  # In the first round the earlier diodes stay free too, since
  # repair_antennas places them without the tie cells' padding, and the net
  # of one that moves is routed again. Later rounds lock them, because the
  # legalization otherwise moved about 55 legal diodes a round to make room
  # for the new ones, and the nets routed again for them gave 3 of the 6
  # violations that R40's last round left.
  set fresh [dict create]
  foreach inst $new_insts {
    dict set fresh $inst 1
  }
  set locked {}
  set diode_places {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[[$inst getMaster] getName] eq $diode_master && ($round == 0 || [dict exists $fresh $inst])} {
      lappend diode_places $inst [$inst getLocation]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach {inst location} $diode_places {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getLocation] ne $location} {
      set net [[$inst findITerm DIODE] getNet]
      if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
        puts "diodes: round $round, [$inst getName] moved, [$net getName] routed again"
      }
    }
  }
  global_connect

  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion -verbose
  set markers [route diodes$round]
  set antenna_nets [check_antennas -report_file $build/reports/antennas_diodes[expr {$round + 1}].rpt]
  puts "diodes: round $round placed [llength $new_insts] diodes on [llength $nets] nets,\
    $markers router violations, $antenna_nets nets with antenna violations"
  if {$markers > 0 || $antenna_nets >= [dict size $plan]} {
    break
  }
}

# violations
if {![info exists markers]} {
  set markers 0
}
puts "diodes: $added diodes added, $markers router violations, $antenna_nets nets with antenna violations"
if {![design_is_routed -verbose]} {
  write_db $build/5_4_diodes-failed.odb
  error "diodes: some nets are not routed"
}
report_design_area

write_db $build/5_4_diodes.odb
