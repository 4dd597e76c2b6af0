# Floorplan and scan targets, checked on the placed design
source flow/settings.tcl

set placed $build/4_place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed $::env(PLACED_DB)
}
set revision a
if {[info exists ::env(FLOW_REVISION)]} {
  set revision $::env(FLOW_REVISION)
}
if {$revision ni {a b}} {
  error "check_floorplan: unknown revision $revision"
}
set limits_file [dict get {a signoff/shrew_gcd.limits.toml b signoff/shrew_gcd_revb.limits.toml} $revision]
read_db $placed
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name ok detail} {
  puts [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set keepout [expr {$keepout_fraction * $height}]
set keepout_box [list [$die xMin] [expr {[$die yMax] - round($keepout * $dbu)}] \
  [expr {[$die xMin] + round($keepout * $dbu)}] [$die yMax]]

# utilization
# Cells of the scan-inserted netlist (before taps) and macros over the core
# less the part of the keep-out that lies in it.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $build/1_scan.odb
set cell_area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [[$inst getBBox] getDX] * [[$inst getBBox] getDY] / $dbu / $dbu}]
  }
}
lassign $keepout_box x0 y0 x1 y1
set inside [expr {max(0, min($x1, [$core xMax]) - max($x0, [$core xMin])) / $dbu \
  * max(0, min($y1, [$core yMax]) - max($y0, [$core yMin])) / $dbu}]
set free [expr {[$core dx] / $dbu * [$core dy] / $dbu - $inside}]
set value [expr {($cell_area + $macro_area) / $free}]
if {$revision eq "a"} {
  result utilization [expr {abs($value - $utilization) <= 0.005}] \
    [format "%.2f%% (target %.0f%%), cells %.0f um2, macros %.0f um2" [expr {100 * $value}] [expr {100 * $utilization}] $cell_area $macro_area]
} else {
  set utilization_limit 0.48
  result utilization [expr {$value <= $utilization_limit}] \
    [format "%.2f%% (at most %.0f%%), cells %.0f um2, macros %.0f um2" [expr {100 * $value}] [expr {100 * $utilization_limit}] $cell_area $macro_area]
}

# outline
# Revision B has revision A's height and its width less the east strip,
# rounded down to whole sites, and its area is within the limits' goal.
if {$revision eq "a"} {
  set ratio [expr {$width / $height}]
  result outline [expr {abs($ratio - $aspect_ratio) <= 0.005 * $aspect_ratio}] \
    [format "%.2f x %.2f um, %.4f:1" $width $height $ratio]
} else {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set full_sites [expr {round($aspect_ratio * $outline_height * $dbu / $site)}]
  set expected_width [expr {int(floor((1.0 - $east_reserve) * $full_sites)) * $site}]
  set expected_height [expr {round($outline_height * $dbu)}]
  set limits [read [open $limits_file]]
  if {![regexp {figure = "die_area_um2"\s+min = (\d+)\s+max = (\d+)} $limits -> area_min area_max]} {
    error "check_floorplan: no die_area_um2 goal in $limits_file"
  }
  set area [expr {$width * $height}]
  result outline [expr {[$die dx] == $expected_width && [$die dy] == $expected_height \
    && $area >= $area_min && $area <= $area_max}] \
    [format "%.2f x %.2f um (expected %.2f x %.2f), %.0f um2 (goal %d to %d)" $width $height \
      [expr {$expected_width / $dbu}] [expr {$expected_height / $dbu}] $area $area_min $area_max]
}

# keep-out
# Nothing placed, no row, strap or pin, and every routing layer obstructed.
set found {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout_box]} {
    lappend found [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout_box]} {
    lappend found [$row getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$keepout_box]} {
        lappend found "[$net getName] strap"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box {*}$keepout_box]} {
        lappend found "[$bterm getName] pin"
      }
    }
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0 \
      && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend found "[$layer getName] open"
  }
}
result keep-out [expr {[llength $found] == 0}] \
  [format "%.2f um square, %d intruders %s" $keepout [llength $found] [lrange $found 0 4]]

# pins
# Pin coordinates are held to revision A's pin table, whose rows give each
# shape's centre on its edge. Revision B's east pins are held to its y, on
# the new edge.
set wrong {}
set east {}
set east_limit [expr {(1.0 - $east_reserve) * [$die xMax]}]
set shapes {}
set moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    in_* {set side west}
    out_* {set side east}
    stat_* {set side north}
    default {set side south}
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set actual inside
    if {[$box xMin] == [$die xMin]} {
      set actual west
      set point [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$box xMax] == [$die xMax]} {
      set actual east
      set point [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$box yMin] == [$die yMin]} {
      set actual south
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    } elseif {[$box yMax] == [$die yMax]} {
      set actual north
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
    } else {
      set point {}
    }
    if {$actual ne $side} {
      lappend wrong "$name $actual"
    }
    if {$actual in {north south} && [$box xMax] > $east_limit} {
      lappend east $name
    }
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {[dict exists $shapes $name]} {
      lappend moved $name
    }
    dict set shapes $name [list $actual $layer {*}$point [$box dx] [$box dy]]
  }
}
result pin-sides [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 4]"
if {$revision eq "a"} {
  result pin-east-strip [expr {[llength $east] == 0}] \
    [format "%d north or south pins east of %.2f um %s" [llength $east] [expr {$east_limit / $dbu}] [lrange $east 0 4]]
}

set table [open doc/pins-a.csv]
set rows {}
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
    continue
  }
  lassign [split $line ,] name edge layer x y shape_width shape_height
  if {$revision eq "b" && $edge eq "east"} {
    set x [expr {[$die xMax] / $dbu}]
  }
  dict set rows $name [list $edge $layer {*}[lmap value [list $x $y $shape_width $shape_height] {expr {round($value * $dbu)}}]]
}
close $table
foreach name [lsort -unique [concat [dict keys $rows] [dict keys $shapes]]] {
  if {![dict exists $rows $name] || ![dict exists $shapes $name] || [dict get $rows $name] ne [dict get $shapes $name]} {
    lappend moved $name
  }
}
result pin-coordinates [expr {[llength $moved] == 0}] \
  [format "%d of %d pins away from revision A's table%s %s" [llength $moved] [dict size $rows] \
    [expr {$revision eq "b" ? " (east pins on the new edge)" : ""}] [lrange $moved 0 4]]

# East pins in order from south to north, against the table's order.
set order {}
foreach source [list $rows $shapes] {
  set east_pins {}
  dict for {name shape} $source {
    if {[lindex $shape 0] eq "east"} {
      lappend east_pins [list $name [lindex $shape 3]]
    }
  }
  lappend order [lmap pin [lsort -integer -index 1 $east_pins] {lindex $pin 0}]
}
result pin-east-order [expr {[llength [lindex $order 1]] > 0 && [lindex $order 0] eq [lindex $order 1]}] \
  "[llength [lindex $order 1]] east pins, [llength [lindex $order 0]] in the table, [lrange [lindex $order 1] 0 2] ..."

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set wrong {}
set rows {north 0 south 0}
foreach inst $macros {
  set box [$inst getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] getName] eq $bank_master} {
    set row [expr {$center > $middle ? "north" : "south"}]
    set orient [expr {$row eq "north" ? "R0" : "MX"}]
    dict incr rows $row
  } else {
    set orient R0
  }
  if {[$inst getOrient] ne $orient} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
result macro-orient [expr {[llength $wrong] == 0 && [dict get $rows north] == 3 && [dict get $rows south] == 3}] \
  "banks north [dict get $rows north] (R0), south [dict get $rows south] (MX) [lrange $wrong 0 4]"

# A face carries pins when a signal pin of the macro touches it.
set close {}
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [dict create \
    west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set faces {}
    if {[$pin xMin] == [$box xMin]} {lappend faces west}
    if {[$pin xMax] == [$box xMax]} {lappend faces east}
    if {[$pin yMin] == [$box yMin]} {lappend faces south}
    if {[$pin yMax] == [$box yMax]} {lappend faces north}
    foreach face $faces {
      if {[dict get $gaps $face] < $macro_setback * $dbu} {
        lappend close "[$inst getName] $face"
      }
    }
  }
}
set close [lsort -unique $close]
result macro-setback [expr {[llength $close] == 0}] \
  [format "%d faces with pins closer than %.0f um to the core edge %s" [llength $close] $macro_setback [lrange $close 0 4]]

set near {}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    set gap [expr {max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax], [$q yMin] - [$p yMax], [$p yMin] - [$q yMax])}]
    if {$gap < $macro_spacing * $dbu} {
      lappend near "[$a getName]-[$b getName]"
    }
  }
}
result macro-spacing [expr {[llength $near] == 0}] \
  [format "%d pairs closer than %.0f um %s" [llength $near] $macro_spacing [lrange $near 0 4]]

set east_most 0
foreach inst $macros {
  set east_most [expr {max($east_most, [[$inst getBBox] xMax])}]
}
if {$revision eq "a"} {
  result macro-97-line [expr {$east_most <= $east_limit}] \
    [format "easternmost macro edge %.2f um, line %.2f um" [expr {$east_most / $dbu}] [expr {$east_limit / $dbu}]]
} else {
  result macro-core [expr {$east_most <= [$core xMax]}] \
    [format "easternmost macro edge %.2f um, core edge %.2f um" [expr {$east_most / $dbu}] [expr {[$core xMax] / $dbu}]]
}

# scan chains
# Each chain is traced from scan_in through SCD pins, and through any
# buffers that repair put on the way, to scan_out.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set complete 0
set stitched 0
set lengths {}
set wrong {}
set ends {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set expected [expr {$index < $channel_chains ? "ch_clk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set next [next_in_chain $net]
  while {[llength $next] == 1 && [string match "*dbInst" [lindex $next 0]]} {
    set last [lindex $next 0]
    incr length
    if {[clock_of $last] ne $expected} {
      lappend wrong "[$last getName] in chain $index"
    }
    set next [next_in_chain [[$last findITerm Q] getNet]]
  }
  if {[llength $next] == 1 && [lindex $next 0] eq "scan_out\[$index\]"} {
    incr complete
  }
  if {$last ne "" && [regexp {[./]meta[^./]*$} [$last getName]]} {
    lappend ends "chain $index"
  }
  incr stitched $length
  lappend lengths $length
}
set core_lengths [lrange $lengths $channel_chains end]
result scan-chains [expr {$complete == $scan_chains && $stitched == $scan_flops}] \
  "$complete of $scan_chains chains from scan_in to scan_out, $stitched of $scan_flops scan flops, lengths $lengths"
result scan-clocks [expr {[llength $wrong] == 0}] "[llength $wrong] flops on the wrong clock [lrange $wrong 0 4]"
result scan-balance [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
  "core_clk chains $core_lengths"
result scan-ends [expr {[llength $ends] == 0}] "[llength $ends] chains end on a synchronizer's first stage $ends"

# routing layers
# The flow's layers against the specification's limits.
set limits [read [open $limits_file]]
regexp {top_layer = "(\w+)"} $limits -> top_layer
regexp {top_supply_layer = "(\w+)"} $limits -> top_supply_layer
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
          lappend high [$bterm getName]
        }
      }
    }
  }
}
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
result routing-layers [expr {$signal_top eq $top_layer && $clock_top eq $top_layer \
  && [lindex $supply_layers end] eq $top_supply_layer && [llength $high] == 0}] \
  "signals $signal_layers, clocks $clock_layers, supplies $supply_layers (limits $top_layer, $top_supply_layer), [llength $high] pins above $top_layer"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
