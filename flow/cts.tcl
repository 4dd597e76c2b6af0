# Clock trees and timing repair at both corners
source flow/settings.tcl
source flow/settings_route.tcl

define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/4_place.odb
source $platform/setRC.tcl
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# timing by corner
proc report_corners {} {
  foreach corner $::corners {
    puts [format "%s: worst setup slack %.3f ns, setup tns %.2f ns, worst hold slack %.3f ns, hold tns %.2f ns" \
      $corner [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts "violators: max slew [sta::max_slew_violation_count],\
    max capacitance [sta::max_capacitance_violation_count],\
    max fanout [sta::max_fanout_violation_count]"
}

# clock trees
# The tree nets keep the default rule, because repair_timing stops with
# ODB-0445 on nets that carry the tree's non-default rule.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
report_cts

# clock inputs
# The roots stand at the middle of their sinks, far from the clock pins on
# the south edge, and the wire from pin to root broke the slew limit. A
# shorter length limit also buffers the tree's own trunks, which made the
# tree deeper and its skew larger (run R13).
repair_clock_nets -max_wire_length 1500
estimate_parasitics -placement

# gated branches
# The tree builder leaves the registers behind a clock gate early against
# those on the free tree of the same clock, by over a nanosecond at the
# slow corner for the row engine. Buffers go in front of each gate until
# the mean arrivals of the two groups are within half a buffer delay.
proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && [$cell is_buffer]} {
      set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
      if {[$output net] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output net]]
      }
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set free_sinks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    dict lappend free_sinks [get_name $clock] {*}[clock_sinks [get_nets [$net getName]]]
  }
}
foreach gate [get_cells -hierarchical -filter "ref_name == $clock_gate_master"] {
  set input [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set clock [get_name [lindex [get_property $input clocks] 0]]
  set free [dict get $free_sinks $clock]
  set gated [clock_sinks [$output net]]
  set step 0.2
  set gap [expr {[mean_arrival $free] - [mean_arrival $gated]}]
  puts [format "gate %s: %d registers, %.3f ns before the free tree" [get_full_name $gate] [llength $gated] $gap]
  for {set count 1} {$gap > $step / 2 && $count <= $gate_delay_limit} {incr count} {
    insert_buffer -buffer_cell $gate_delay_buffer -load_pins $input \
      -buffer_name gate_delay -net_name gate_delay
    estimate_parasitics -placement
    set before $gap
    set gap [expr {[mean_arrival $free] - [mean_arrival $gated]}]
    set step [expr {$before - $gap}]
    puts [format "gate %s: buffer %d adds %.3f ns, %.3f ns left" [get_full_name $gate] $count $step $gap]
  }
}
detailed_placement

# propagated clocks
# Port delays refer to the mean register latency, which the SDC measures
# once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew
report_corners

# setup and hold
# Setup repair is bounded by an iteration count, so a design that misses
# by more than sizing and buffering can recover still reaches routing.
repair_timing -setup -repair_tns 100 -max_iterations $setup_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

# timing
estimate_parasitics -placement
report_corners
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_design_area

write_db $build/5_cts.odb
