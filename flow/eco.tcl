# Timing ECO on a routed database
# The routed cells were sized on global-route parasitics. This stage reads
# the extraction of the route, repairs slew, capacitance, setup and hold at
# both corners on it, routes the changed nets and carries the route on to
# zero violations. It runs twice: on the detailed route (ECO_STAGE eco,
# from 5_route), and on the route with every diode in place (eco_final,
# from 5_4_diodes), whose diodes load the long nets. The repairs run on one
# thread, as in the repair stage, and the routing on ROUTE_THREADS, which
# the Makefile sets.
source flow/settings.tcl
source flow/settings_route.tcl
source flow/rcx.tcl
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set stage_files [dict create eco {5_route 5_2_eco} eco_final {5_4_diodes 5_5_eco}]
if {![dict exists $stage_files $stage]} {
  error "eco: ECO_STAGE must be eco or eco_final, not $stage"
}
lassign [dict get $stage_files $stage] input output
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/$input.odb
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $build/reports
set block [ord::get_db_block]

proc report_corners {label} {
  foreach corner $::corners {
    puts [format "%s, %s: worst setup slack %.3f ns, setup tns %.2f ns, worst hold slack %.3f ns, hold tns %.2f ns" \
      $label $corner [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts "$label: violators: max slew [sta::max_slew_violation_count],\
    max capacitance [sta::max_capacitance_violation_count]"
}

# parasitics
# The extract stage wrote the bounded route's SPEF in a session of its
# own, one for each corner with the sign-off's rules, as in the final
# stage. The first pass's shorts and spacing misses change little of the
# wires' length, which sets their load. The fanout check is left out of
# the reports, because OpenSTA crashed in it (signal 11) on these
# parasitics.
foreach corner $corners {
  read_spef -corner $corner $build/${input}_$corner.spef
}
report_corners "routed"

# parasitics of the changed nets
# After read_spef the estimator has no parasitics source, so the repairs
# left every net they made or changed without parasitics: OpenSTA timed
# them with no wire at all, and rebuffering had no tree to work on
# (RSZ-0075). On run R22 the repairs so estimated about -0.6 ns, and the
# extracted ECO route read -2.495 ns, with slews up to 3.8 ns on the
# repairs' own nets. A probe on the flow's small gcd design (run R24),
# after its routed SPEF and a repair_design that made 162 nets, counted
# 235 drivers unannotated and 79 partly annotated without a source, and 7
# and 0 with the placement source, with 2 to 6 fF of wire on the new nets
# where there had been none. With that source the nets that the repairs
# touch are estimated from their Steiner trees and every other net keeps
# its extracted parasitics. The stage counts the unannotated drivers
# before and after the repairs and fails if the repairs added any.
est::set_parasitics_src placement
proc unannotated_drivers {} {
  with_output_to_variable report { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $report -> full]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "eco: report_parasitic_annotation printed no driver counts"
  }
  return [expr {$full + $partial}]
}
set unannotated_before [unannotated_drivers]
puts "eco: $unannotated_before drivers without full parasitics before the repairs"

# snapshot
# Each cell's master and place, and each net's pins, before the repairs.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# repairs
# scan_en and test_mode are held by case analysis, which keeps repair_design
# off their nets, so both are released while the design is repaired, as in
# the repair stage. Slew and capacitance keep a 10% margin, since run R37's sign-off
# found 12 scan-enable pins 8 ps over the slew limit that the flow's own
# extraction passed.
# The global router counts the routed wires against its capacity, and the
# incremental route takes its options from this call. It runs the router's
# default congestion iterations, which remove the changed nets' overflow:
# a guide left overflowing can cross an SRAM on a layer where the macro
# leaves no track, and the detailed router then keeps a short across the
# macro that no later pass removes.
global_route -start_incremental -allow_congestion
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Buffer removal merges two nets' global routes, and on run R24's route
# it stopped the stage with GRT-0703 (no segment at the pin's position)
# once the placement source was set, after its tenth iteration; the ECO
# adds and resizes cells but removes none. The setup margin of 60 ps
# covers the repaired nets' Steiner estimates against their extraction
# once routed (70 ps on run R37's first ECO), and the sign-off's own
# extraction, which read 29 ps less than the flow's on R37's final layout.
repair_timing -setup -setup_margin 0.06 -repair_tns 100 -max_iterations $setup_iterations -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
set unannotated_after [unannotated_drivers]
puts "eco: $unannotated_after drivers without full parasitics after the repairs"
if {$unannotated_after > $unannotated_before} {
  error "eco: the repairs left [expr {$unannotated_after - $unannotated_before}] more drivers without parasitics"
}
report_corners "repaired, estimated"

# legalization
# Cells that the repairs left alone are locked, so that only new and
# resized cells move. Diodes stay free too: repair_antennas places them
# without the tie cells' padding (run R40 had one beside a tie), and a
# diode that moves has its net routed again below.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
      && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2" \
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
# A net is routed again if its pins changed or one of its cells changed
# master, place or orientation.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [cell_state $inst]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    lappend changed $net
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $removed removed, [llength $changed] nets to route again"
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion_$stage.rpt

# global length of the changed nets
# Each changed net's global route against the half-perimeter of its pins.
# A changed net whose pins stay in their gcells is not routed again by the
# global router (GRT-0241 in the log) and keeps its guides from the routing
# stage; it is left out.
proc half_perimeter {net} {
  set x0 {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$x0 eq {}} {
      lassign [list $x $x $y $y] x0 x1 y0 y1
    } else {
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$x0 eq {}} {
          lassign [list $x $x $y $y] x0 x1 y0 y1
        } else {
          set x0 [expr {min($x0, $x)}]
          set x1 [expr {max($x1, $x)}]
          set y0 [expr {min($y0, $y)}]
          set y1 [expr {max($y1, $y)}]
        }
      }
    }
  }
  if {$x0 eq {}} {
    return 0.0
  }
  return [expr {(($x1 - $x0) + ($y1 - $y0)) / 1000.0}]
}
set global_report $build/reports/${stage}_global_length.csv
grt::create_wl_report_file $global_report 0
foreach net $changed {
  grt::report_net_wire_length $net 1 0 0 $global_report
}
set half_perimeters [dict create]
foreach net $changed {
  dict set half_perimeters [string map {\\ {}} [$net getName]] [half_perimeter $net]
}
set routed 0
set global_length 0.0
set routed_half_perimeter 0.0
set detours 0
set report [open $global_report]
foreach line [split [read $report] "\n"] {
  if {[llength $line] < 3 || [lindex $line 0] ne "grt:"} {
    continue
  }
  set name [string map {\\ {}} [lindex $line 1]]
  if {![dict exists $half_perimeters $name]} {
    error "eco: the global length report names $name, which is not a changed net"
  }
  set length [lindex $line 2]
  set half [dict get $half_perimeters $name]
  incr routed
  set global_length [expr {$global_length + $length}]
  set routed_half_perimeter [expr {$routed_half_perimeter + $half}]
  if {$length > 3 * $half + 200} {
    incr detours
  }
}
close $report
puts [format "eco: %d of %d changed nets routed globally, %.1f mm of global wire for %.1f mm of half-perimeter,\
  %d over three times their half-perimeter and 200 um" \
  $routed [llength $changed] [expr {$global_length / 1000}] [expr {$routed_half_perimeter / 1000}] $detours]

# routing
# The router carries on from the first pass's wires: its first passes
# route the nets without wires and its later ones rip up and reroute where
# violations remain. On run R18's ECO it left 101,382, 26,917, 23,003,
# 7,517, 3,216, 1,991, 1,333, 1,001, 833, 740, 488 and 382 violations
# after its first twelve passes, in 82 minutes, and took 2 h 57 min more
# for the rest, which ended at 45. The route now runs the router's own
# schedule to zero violations, and flow/route_watch.sh stops the stage if
# the counts stop falling.
# The router stops with DRT-1231 when
# a pin's access point is taken by an old wire of its own net. The wires
# of each net that it names are then destroyed and the route starts again,
# at most route_tries times.
set_thread_count $::env(ROUTE_THREADS)
set reroute_end_iteration 64
set route_tries 8
set drc_report $build/reports/${stage}_drc.rpt
source flow/route_procs.tcl
set markers [route $stage]

# wire length of the changed nets
# Global and detailed lengths side by side show which router made a
# detour (run R16 had nets of 655 um half-perimeter at 8,181 um).
set wire_length_report $build/reports/${stage}_wire_length.csv
grt::create_wl_report_file $wire_length_report 0
foreach net $changed {
  grt::report_net_wire_length $net 1 1 0 $wire_length_report
}

# violations
set antenna_nets [check_antennas -report_file $build/reports/antennas_$stage.rpt]
puts "eco: $markers router violations, $antenna_nets nets with antenna violations"
if {![design_is_routed -verbose]} {
  write_db $build/$output-failed.odb
  error "eco: some nets are not routed"
}
global_connect

write_db $build/$output.odb

# timing
# Extraction follows the write, because it changes the wires in memory.
extract_corners $build/reports/${stage}_after
foreach corner $corners {
  read_spef -corner $corner $build/reports/${stage}_after_$corner.spef
}
report_corners "after the ECO"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators -max_count 20
report_design_area
