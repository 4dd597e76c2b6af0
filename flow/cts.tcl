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
source flow/layer_rc.tcl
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

# SRAM clock pins
# The tree builder gives the SRAMs and clock gates a sparse tree of their
# own and balances it against the register tree with delay chains, up to
# 15 buffers ahead of an SRAM and six ahead of the registers. The SRAM
# clock pins are taken off for the build and joined to the register tree
# afterwards, which leaves only the two gates on that tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# clock trees
# The tree nets keep the default rule, because repair_timing stops with
# ODB-0445 on nets that carry the tree's non-default rule.
# The builder's blockage handling keeps every branch point at its segment
# length from its parent, so branches whose sinks ring a syndrome store
# were moved with their whole subtree to the store's east edge, up to
# 1.4 mm from their loads. Without it, branch points stay at the centre of
# their sinks and detailed_placement moves the few that land on a macro.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_obstruction_aware
report_cts

# clock network walks
proc clock_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc output_pin {inst} {
  return [lindex [get_pins -quiet -of_objects $inst -filter "direction == output"] 0]
}

proc driver_pin {net} {
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# The net behind a buffer or inverter, or NULL for any other load.
proc buffer_output {pin} {
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
    return NULL
  }
  return [[output_pin [$pin instance]] net]
}

# As above, and through a clock gate too.
proc branch_output {pin} {
  set next [buffer_output $pin]
  if {$next eq "NULL" && [get_property [$pin instance] ref_name] eq $::clock_gate_master} {
    set next [[output_pin [$pin instance]] net]
  }
  return $next
}

proc driver_location {net} {
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    lassign [[lindex [$db_net getBTerms] 0] getFirstPinLocation] found x y
  }
  return [list $x $y]
}

# Loads beyond the clock reach, grouped by the side of the driver they
# lie on, each as {pin x y} in database units.
proc far_loads {net} {
  lassign [driver_location $net] driver_x driver_y
  set groups [dict create]
  foreach pin [clock_loads $net] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set dx [expr {($x - $driver_x) / double($::dbu)}]
    set dy [expr {($y - $driver_y) / double($::dbu)}]
    if {abs($dx) + abs($dy) <= $::clock_reach} {
      continue
    }
    if {abs($dx) >= abs($dy)} {
      set side [expr {$dx > 0 ? "east" : "west"}]
    } else {
      set side [expr {$dy > 0 ? "north" : "south"}]
    }
    dict lappend groups $side [list $pin $x $y]
  }
  return $groups
}

proc center {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $group {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach pin [clock_loads $net] {
    set next [buffer_output $pin]
    if {$next ne "NULL"} {
      lappend leaves {*}[leaf_nets $next]
    } elseif {[get_property $pin is_register_clock]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# SRAM clock pins, joined
# Each pin goes on the nearest leaf net of the free tree. A pin far from
# that net's driver gets a buffer of its own beside the driver, so that
# the wire to it does not slow the registers' clock. The banks' far pins
# are those of port 1, which is never selected.
set sram_feeds {}
set sram_buffers {}
foreach {iterm source} $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [leaf_nets [get_nets $source]] {
    lassign [driver_location $net] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
    }
  }
  $iterm connect [sta::sta_to_db_net $best]
  puts [format "clock pin %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [get_full_name $best] $best_distance]
  if {$best_distance > $sram_clock_reach} {
    foreach pin [clock_loads $best] {
      if {[sta::sta_to_db_pin $pin] eq $iterm} {
        insert_buffer -buffer_cell $clock_root_buffer -load_pins [list $pin] -location $best_location \
          -buffer_name sram_clock -net_name sram_clock_net
        lappend sram_feeds [$pin net]
        lappend sram_buffers [get_full_name [[driver_pin [$pin net]] instance]]
      }
    }
  }
}

# lone registers
# The tree hangs a few registers straight on a branch net beside its leaf
# buffers. Each gets a leaf buffer of its own, which gives it the depth of
# its neighbours and keeps the branch net's slow edge off its clock pin.
proc buffer_lone_registers {net} {
  global clock_root_buffer sram_buffers dbu
  set branches 0
  set registers {}
  set next {}
  foreach pin [clock_loads $net] {
    set output [branch_output $pin]
    if {$output ne "NULL"} {
      lappend next $output
      if {[get_full_name [$pin instance]] ni $sram_buffers} {
        incr branches
      }
    } elseif {[get_property $pin is_register_clock]} {
      lappend registers $pin
    }
  }
  if {$branches > 0} {
    foreach pin $registers {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $clock_root_buffer -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_leaf -net_name clock_leaf_net
      puts "leaf buffer for [get_full_name $pin] on [get_full_name $net]"
    }
  }
  foreach output $next {
    buffer_lone_registers $output
  }
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    buffer_lone_registers [get_nets [get_full_name $source]]
  }
}

# stray branches
# Some sinks stand far from the rest of their branch (the channel reset
# synchronizer, a few solver registers, one side of a trunk). Those beyond
# the clock reach move to a buffer of their own, halfway from the branch
# buffer's driver, so that their depth stays the same. A branch whose
# loads are all far is left alone, since its loads are alike.
proc graft_far_loads {net} {
  global clock_root_buffer dbu
  set grafted {}
  set driver [driver_pin $net]
  set parent NULL
  if {$driver ne ""} {
    set input [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
    if {[buffer_output $input] ne "NULL"} {
      set parent [$input net]
    }
  }
  if {$parent ne "NULL" && [driver_pin $parent] ne ""} {
    lassign [driver_location $parent] parent_x parent_y
    set groups [far_loads $net]
    set far 0
    dict for {side group} $groups {
      incr far [llength $group]
    }
    if {$far < [llength [clock_loads $net]]} {
      dict for {side group} $groups {
        lassign [center $group] center_x center_y
        set location [list [expr {($parent_x + $center_x) / 2.0 / $dbu}] \
          [expr {($parent_y + $center_y) / 2.0 / $dbu}]]
        set pins [lmap load $group {lindex $load 0}]
        insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins -location $location \
          -buffer_name clock_graft -net_name clock_graft_net
        set graft [[driver_pin [[lindex $pins 0] net]] instance]
        set graft_input [sta::sta_to_db_pin [lindex [get_pins -of_objects $graft -filter "direction == input"] 0]]
        $graft_input disconnect
        $graft_input connect [sta::sta_to_db_net $parent]
        puts "graft [get_full_name $graft]: [llength $pins] loads from [get_full_name $net]"
        lappend grafted [[lindex $pins 0] net]
      }
    }
  }
  foreach next $grafted {
    graft_far_loads $next
  }
  foreach pin [clock_loads $net] {
    set next [branch_output $pin]
    if {$next ne "NULL"} {
      graft_far_loads $next
    }
  }
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    graft_far_loads [get_nets [get_full_name $source]]
  }
}

# clock feeds
# The wires from each clock pin to its roots, and from a leaf to a far
# SRAM pin, get a repeater 95% of the clock reach out, one chain for each
# side of the driver. This replaces repair_clock_nets, which also buffers
# the tree's own trunks and made the skew larger (run R13).
proc repeat_feed {net} {
  global clock_root_buffer dbu
  lassign [driver_location $net] driver_x driver_y
  set next {}
  dict for {side group} [far_loads $net] {
    lassign [center $group] center_x center_y
    set dx [expr {($center_x - $driver_x) / double($dbu)}]
    set dy [expr {($center_y - $driver_y) / double($dbu)}]
    set scale [expr {0.95 * $::clock_reach / (abs($dx) + abs($dy))}]
    set location [list [expr {$driver_x / double($dbu) + $scale * $dx}] \
      [expr {$driver_y / double($dbu) + $scale * $dy}]]
    set pins [lmap load $group {lindex $load 0}]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins -location $location \
      -buffer_name clock_repeater -net_name clock_repeater_net
    lappend next [[lindex $pins 0] net]
  }
  foreach pin [clock_loads $net] {
    if {[string match delaybuf* [get_name [$pin instance]]]} {
      lappend next [buffer_output $pin]
    }
  }
  foreach net $next {
    repeat_feed $net
  }
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    repeat_feed [get_nets [get_full_name $source]]
  }
}
foreach net $sram_feeds {
  repeat_feed $net
}
estimate_parasitics -placement

# gated branches
# The tree builder can leave the registers behind a clock gate early
# against those on the free tree of the same clock (by over a nanosecond
# at the slow corner while the SRAMs shared the gates' tree). Buffers go in
# front of each gate until the mean arrivals of the two groups are within
# half a buffer delay.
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
      -buffer_name gate_delay -net_name gate_delay_net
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
