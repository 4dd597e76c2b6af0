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
# The fanout count is left out, because OpenSTA's fanout check stops
# OpenROAD with signal 11 on this design (on run R24's own clock-tree
# database too, read in a fresh session).
proc report_corners {} {
  foreach corner $::corners {
    puts [format "%s: worst setup slack %.3f ns, setup tns %.2f ns, worst hold slack %.3f ns, hold tns %.2f ns" \
      $corner [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts "violators: max slew [sta::max_slew_violation_count],\
    max capacitance [sta::max_capacitance_violation_count]"
}

# tree shape
# Every branch has the same levels: leaf buffers over at most 20 sinks
# within 120 um (half perimeter), mid buffers over at most 10 leaves
# within 600 um, and region buffers over at most 6 mids within 800 um. The
# leaf limit keeps the clock-pin slew at tt near 110 ps on placement
# parasitics, which leaves room for routing. The trunk from the clock pin
# toward the hub gets a buffer every 1,000 um at most.
set trunk_step 1000.0
set leaf_fanout 20
set leaf_span 120.0
set mid_fanout 10
set mid_span 600.0
set region_fanout 6
set region_span 800.0
set split_fanout 12
set driver_ring 150.0
set trim_delay_cell sky130_fd_sc_hd__clkdlybuf4s15_1
array set delay_steps {fast 0.225 slow 0.40}
set enable_reach 200.0
set enable_buffer sky130_fd_sc_hd__buf_8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# blocked areas
# Macros (with a margin) and the keep-out take no clock buffer, so a
# point that falls in one moves to its nearest edge.
set blocked {}
set margin 8.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
      [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
      [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
  }
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu) + $margin}] [expr {[$core yMin] / double($dbu) + $margin}] \
  [expr {[$core xMax] / double($dbu) - $margin}] [expr {[$core yMax] / double($dbu) - $margin}]]

proc clear_point {x y} {
  lassign $::core_box x0 y0 x1 y1
  set x [expr {min(max($x, $x0), $x1)}]
  set y [expr {min(max($y, $y0), $y1)}]
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
      set moves [lsort -real -command {apply {{a b} {
        expr {abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1]) < 0 ? -1 : 1}
      }}} $moves]
      foreach move $moves {
        set next_x [expr {$x + [lindex $move 0]}]
        set next_y [expr {$y + [lindex $move 1]}]
        lassign $::core_box cx0 cy0 cx1 cy1
        if {$next_x >= $cx0 && $next_x <= $cx1 && $next_y >= $cy0 && $next_y <= $cy1} {
          set x $next_x
          set y $next_y
          break
        }
      }
    }
  }
  return [list $x $y]
}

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

proc driver_pin {net} {
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

proc input_pin {inst} {
  if {[get_property $inst ref_name] eq $::clock_gate_master} {
    return [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  }
  return [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc located {pins} {
  return [lmap pin $pins {list $pin {*}[pin_location $pin]}]
}

# sink groups
# Items ({pin x y}) are cut in two across their longer side, in the
# ratio of the groups that each side needs, until every group has at most
# limit items and spans at most span um (half perimeter).
proc split_groups {items limit span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set parts [expr {max(2, int(ceil(double($count) / $limit)))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut [expr {min(max(int(round(double($count) * ($parts / 2) / $parts)), 1), $count - 1)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_groups [lrange $sorted $cut end] $limit $span]]
}

# One buffer for each group at its centre, fed from the net that the
# group's pins were on. Returns the buffers' inputs as items.
proc buffer_groups {items limit span name} {
  set inputs {}
  foreach group [split_groups $items $limit $span] {
    set location [clear_point {*}[centroid $group]]
    set pins [lmap item $group {lindex $item 0}]
    insert_buffer -buffer_cell $::clock_root_buffer -load_pins $pins -location $location \
      -buffer_name $name -net_name ${name}_net
    set input [input_pin [[driver_pin [[lindex $pins 0] net]] instance]]
    lappend inputs [list $input {*}$location]
  }
  return $inputs
}

# Drivers stand on a ring round the root, each toward its region, and
# come back in the order of their direction, so that each split feeds one
# sector.
proc buffer_drivers {items x y name} {
  set drivers {}
  foreach item $items {
    lassign $item pin mid_x mid_y
    set distance [expr {abs($mid_x - $x) + abs($mid_y - $y)}]
    set share [expr {$distance > 0 ? min(1.0, $::driver_ring / $distance) : 0.0}]
    set location [clear_point [expr {$x + $share * ($mid_x - $x)}] [expr {$y + $share * ($mid_y - $y)}]]
    insert_buffer -buffer_cell $::clock_root_buffer -load_pins [list $pin] -location $location \
      -buffer_name $name -net_name ${name}_net
    lappend drivers [list [input_pin [[driver_pin [$pin net]] instance]] [expr {atan2($mid_y - $y, $mid_x - $x)}]]
  }
  return [lmap driver [lsort -real -index 1 $drivers] {lindex $driver 0}]
}

proc buffer_splits {inputs x y name} {
  set splits {}
  for {set i 0} {$i < [llength $inputs]} {incr i $::split_fanout} {
    set pins [lrange $inputs $i [expr {$i + $::split_fanout - 1}]]
    insert_buffer -buffer_cell $::clock_root_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    lappend splits [input_pin [[driver_pin [[lindex $pins 0] net]] instance]]
  }
  return $splits
}

proc buffer_levels {items name} {
  set registers {}
  set leaves {}
  foreach item $items {
    if {[[[sta::sta_to_db_inst [[lindex $item 0] instance]] getMaster] isBlock]} {
      lappend leaves {*}[buffer_groups [list $item] 1 0 ${name}_leaf]
    } else {
      lappend registers $item
    }
  }
  lappend leaves {*}[buffer_groups $registers $::leaf_fanout $::leaf_span ${name}_leaf]
  set mids [buffer_groups $leaves $::mid_fanout $::mid_span ${name}_mid]
  dict lappend ::mid_inputs $::clock_name {*}[lmap item $mids {lindex $item 0}]
  set regions [buffer_groups $mids $::region_fanout $::region_span ${name}_region]
  puts [format "%s: %d sinks, %d leaves, %d mids, %d regions" $name [llength $items] [llength $leaves] \
    [llength $mids] [llength $regions]]
  return $regions
}

# trunks
# The hub is the centre of a clock's sinks, gated ones included. The trunk
# runs north from the clock pin and then across to the hub, and the last
# trunk buffer's wire ends at the hub. The SRAM clock pins are sinks like
# the registers, so each gets a leaf of its own beside the macro at the
# registers' depth.
repair_clock_inverters
set mid_inputs [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ::clock_name $name
  set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  set net [get_nets [[$port getNet] getName]]
  set gates {}
  set sinks {}
  foreach pin [clock_loads $net] {
    if {[get_property [$pin instance] ref_name] eq $clock_gate_master} {
      lappend gates [$pin instance]
      lappend sinks {*}[located [clock_loads [[get_pins -of_objects [$pin instance] -filter "lib_pin_name == GCLK"] net]]]
    } else {
      lappend sinks [list $pin {*}[pin_location $pin]]
    }
  }
  lassign [clear_point {*}[centroid $sinks]] hub_x hub_y
  lassign [$port getFirstPinLocation] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  set rise [expr {$hub_y - $pin_y}]
  set run [expr {$hub_x - $pin_x}]
  set length [expr {abs($rise) + abs($run)}]
  set segments [expr {max(1, int(ceil($length / $trunk_step)))}]
  puts [format "%s: pin (%.1f, %.1f), hub (%.1f, %.1f), trunk %.0f um in %d segments" $name $pin_x $pin_y \
    $hub_x $hub_y $length $segments]
  for {set i 0} {$i < $segments} {incr i} {
    set distance [expr {$length * $i / $segments}]
    if {$distance <= abs($rise)} {
      set point [list $pin_x [expr {$pin_y + ($rise >= 0 ? $distance : -$distance)}]]
    } else {
      set across [expr {$distance - abs($rise)}]
      set point [list [expr {$pin_x + ($run >= 0 ? $across : -$across)}] $hub_y]
    }
    set loads [clock_loads $net]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads \
      -location [clear_point {*}$point] -buffer_name ${name}_trunk -net_name ${name}_trunk_net
    set net [[lindex $loads 0] net]
  }

  # branches
  # A clock without gates hangs its regions on the trunk. On a clock with
  # gates every branch (the free sinks, and each gate's registers) has a
  # root (the clock gate, or a buffer for the free sinks), then split
  # buffers that take the load off the gate, then one driver for each
  # region, so that no buffer drives more than one long wire. With a
  # driver for each mid instead, the 176 long wires overflowed met3 and
  # met4 (989 edges in the global route). Roots stand at the
  # hub, but a gate whose registers lie nearer the last trunk buffer than
  # the hub stands at their centre. That puts the RS decoder's gate in its
  # unit, 1 mm east of the hub, and saved its far mids 0.24 ns of wire at
  # ss.
  set free [lmap pin [clock_loads $net] {
    expr {[get_property [$pin instance] ref_name] eq $clock_gate_master ? [continue] : $pin}
  }]
  set regions [buffer_levels [located $free] $name]
  if {[llength $gates] == 0} {
    continue
  }
  set inputs [buffer_splits [buffer_drivers $regions $hub_x $hub_y ${name}_drive] $hub_x $hub_y ${name}_split]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins $inputs -location [list $hub_x $hub_y] \
    -buffer_name ${name}_root -net_name ${name}_root_net
  lassign [clear_point {*}$point] last_x last_y
  foreach gate $gates {
    set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set label [string trim [regsub -all {[^A-Za-z0-9]+} [lindex [split [get_full_name $gate] .] 0] _] _]
    set gated [located [clock_loads [$output net]]]
    lassign [clear_point {*}[centroid $gated]] root_x root_y
    if {abs($root_x - $last_x) + abs($root_y - $last_y) >= abs($hub_x - $last_x) + abs($hub_y - $last_y)} {
      set root_x $hub_x
      set root_y $hub_y
    }
    puts [format "%s: root at (%.1f, %.1f)" $label $root_x $root_y]
    set regions [buffer_levels $gated $label]
    buffer_splits [buffer_drivers $regions $root_x $root_y ${label}_drive] $root_x $root_y ${label}_split
    set db_gate [sta::sta_to_db_inst $gate]
    $db_gate setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
    $db_gate setPlacementStatus PLACED

    # The enable now travels to the gate's new place, up to 0.8 mm from
    # its driver (2.15 ns of slew at ss), so a buffer beside the driver
    # takes the long wire.
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    set source [driver_pin [$enable net]]
    lassign [pin_location $source] source_x source_y
    if {abs($source_x - $root_x) + abs($source_y - $root_y) > $enable_reach} {
      set location [list [expr {$source_x + 0.1 * ($root_x - $source_x)}] [expr {$source_y + 0.1 * ($root_y - $source_y)}]]
      insert_buffer -buffer_cell $enable_buffer -load_pins [list $enable] -location [clear_point {*}$location] \
        -buffer_name ${label}_enable -net_name ${label}_enable_net
    }
  }
}
estimate_parasitics -placement

# skew tuning
# Mids differ in their distance from the hub, in their load and in the
# gate or root above them, while the sinks of one mid lie within about
# 0.15 ns of each other. So a chain of delay cells goes ahead of each
# early mid, sized to bring its sinks' mean arrival at the slow corner to
# the clock's latest. Cells ahead of the drivers would change the load on
# the gates and roots, and with it every branch.
proc subtree_sinks {pin} {
  set sinks {}
  set inst [$pin instance]
  set cell [$inst liberty_cell]
  if {[get_property $inst ref_name] eq $::clock_gate_master || ($cell ne "NULL" && [$cell is_buffer])} {
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    foreach load [clock_loads [$output net]] {
      lappend sinks {*}[subtree_sinks $load]
    }
  } else {
    lappend sinks $pin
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

proc delay_chain {input cells name} {
  lassign [pin_location $input] x y
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins [list $input] -location [list $x $y] \
      -buffer_name ${name}_delay -net_name ${name}_delay_net
  }
}

# The cheapest chain of buffers (0.225 ns each at ss) and slower delay
# cells (0.40 ns) that comes closest to a gap.
proc chain_for {gap} {
  set best {}
  set best_error [expr {abs($gap)}]
  for {set slow 0} {$slow <= 6} {incr slow} {
    for {set fast 0} {$fast <= 8} {incr fast} {
      set error [expr {abs($gap - $fast * $::delay_steps(fast) - $slow * $::delay_steps(slow))}]
      if {$error < $best_error - 0.001} {
        set best_error $error
        set best [concat [lrepeat $fast $::gate_delay_buffer] [lrepeat $slow $::trim_delay_cell]]
      }
    }
  }
  return $best
}

proc tune_level {inputs name} {
  set sinks [dict create]
  foreach input $inputs {
    dict set sinks $input [subtree_sinks $input]
  }
  set means [dict create]
  dict for {input pins} $sinks {
    dict set means $input [mean_arrival $pins]
  }
  set values [lsort -real [dict values $means]]
  set latest [lindex $values end]
  puts [format "%s tuning: subtree means %.3f to %.3f ns, median %.3f ns" $name \
    [lindex $values 0] $latest [lindex $values [expr {[llength $values] / 2}]]]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set added 0
    dict for {input mean} $means {
      set chain [chain_for [expr {$latest - $mean}]]
      delay_chain $input $chain $name
      incr added [llength $chain]
    }
    estimate_parasitics -placement
    dict for {input pins} $sinks {
      dict set means $input [mean_arrival $pins]
    }
    set values [lsort -real [dict values $means]]
    puts [format "%s tuning, pass %d: %d delay cells, subtree means %.3f to %.3f ns, median %.3f ns" $name $pass \
      $added [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
  }
}

# The stacked cells at each hub are legalized first, since their spread
# adds to the wires that the tuning measures.
detailed_placement
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
dict for {name inputs} $mid_inputs {
  tune_level $inputs ${name}_mid
}

# clock nets
# Nets of the new tree are marked as clock nets for the router's clock
# layers, as the tree builder marks its own.
proc mark_clock_nets {net} {
  [sta::sta_to_db_net $net] setSigType CLOCK
  foreach pin [clock_loads $net] {
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {[get_property $inst ref_name] eq $::clock_gate_master && [get_property $pin lib_pin_name] eq "CLK"
        || ($cell ne "NULL" && [$cell is_buffer])} {
      set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
      if {[$output net] ne "NULL"} {
        mark_clock_nets [$output net]
      }
    }
  }
}

foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  mark_clock_nets [get_nets [[$port getNet] getName]]
}
detailed_placement

# propagated clocks
# Port delays refer to the mean register latency, which the SDC measures
# once the tree is built.
# report_clock_skew is left out: on this tree it stops OpenROAD with
# signal 11, and make clock-report gives the skew by branch.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_corners

# setup and hold
# Setup repair is bounded by an iteration count, so a design that misses
# by more than sizing and buffering can recover still reaches routing.
# CTS_SKIP_REPAIR=1 leaves the repairs out, for trials of the tree alone.
if {![info exists ::env(CTS_SKIP_REPAIR)] || !$::env(CTS_SKIP_REPAIR)} {
  repair_timing -setup -repair_tns 100 -max_iterations $setup_iterations -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  detailed_placement
}
check_placement -verbose
global_connect

# timing
estimate_parasitics -placement
report_corners
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators -max_count 20
report_design_area

write_db $build/5_cts.odb
