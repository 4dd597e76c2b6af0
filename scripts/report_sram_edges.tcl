# Global-route use along the SRAMs' pin faces, and overflow by layer and place
read_db $::env(EDGES_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "sram edges: $::env(EDGES_DB) has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach name {met1 met2 met3 met4} {
  lappend layers [$tech findLayer $name]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]
set tile [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

proc index_of {lines value} {
  set index 0
  foreach line $lines {
    if {$line > $value} {
      return [expr {$index - 1}]
    }
    incr index
  }
  return [expr {$index - 1}]
}

# pin faces
# Rows (columns) are counted outward from the gcell that the face cuts, -1
# lying inside the macro. The gcell grid counts the tracks that the router
# takes as blocked into the use, so a closed layer reads use = cap.
puts [format "%-16s %-5s %9s %8s %4s %-6s %6s %6s %6s %6s" macro face edge_um into_um row layer cap use over cells]
foreach inst $macros {
  set box [$inst getBBox]
  set faces {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMax] == [$box yMax]} { dict incr faces north }
    if {[$pin yMin] == [$box yMin]} { dict incr faces south }
    if {[$pin xMin] == [$box xMin]} { dict incr faces west }
    if {[$pin xMax] == [$box xMax]} { dict incr faces east }
  }

  dict for {face pins} $faces {
    switch $face {
      north { set lines $grid_y; set edge [$box yMax]; set step 1 }
      south { set lines $grid_y; set edge [$box yMin]; set step -1 }
      east { set lines $grid_x; set edge [$box xMax]; set step 1 }
      west { set lines $grid_x; set edge [$box xMin]; set step -1 }
    }
    set cut [index_of $lines $edge]
    set into [expr {($edge - [lindex $lines $cut]) / double($dbu)}]
    if {$face in {north south}} {
      set span [list [index_of $grid_x [$box xMin]] [index_of $grid_x [expr {[$box xMax] - 1}]]]
    } else {
      set span [list [index_of $grid_y [$box yMin]] [index_of $grid_y [expr {[$box yMax] - 1}]]]
    }
    foreach offset {-1 0 1 2} {
      set row [expr {$cut + $step * $offset}]
      foreach layer $layers {
        set capacity 0
        set usage 0
        set over 0
        set cells 0
        for {set i [lindex $span 0]} {$i <= [lindex $span 1]} {incr i} {
          if {$face in {north south}} {
            set x $i; set y $row
          } else {
            set x $row; set y $i
          }
          set c [$grid getCapacity $layer $x $y]
          set u [$grid getUsage $layer $x $y]
          set capacity [expr {$capacity + $c}]
          set usage [expr {$usage + $u}]
          if {$u > $c} {
            incr cells
            set over [expr {$over + $u - $c}]
          }
        }
        puts [format "%-16s %-5s %9.2f %8.2f %4d %-6s %6.0f %6.0f %6.0f %6d" [$inst getName] "$face" \
          [expr {$edge / double($dbu)}] $into $offset [$layer getName] $capacity $usage $over $cells]
      }
    }
  }
}

# cells in the cut gcells
# Counts the cells, other than taps, that stand in the part of a gcell
# outside a macro whose north or east edge cuts it.
puts "\ncells in gcells cut by a north or east edge"
foreach inst $macros {
  set box [$inst getBBox]
  set north [list [$box xMin] [$box yMax] [$box xMax] [expr {([$box yMax] / $tile + 1) * $tile}]]
  set east [list [$box xMax] [$box yMin] [expr {([$box xMax] / $tile + 1) * $tile}] [$box yMax]]
  foreach face {north east} {
    lassign [set $face] x0 y0 x1 y1
    set cells 0
    set pins 0
    foreach cell [$block getInsts] {
      set master [$cell getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
        incr cells
        foreach iterm [$cell getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            incr pins
          }
        }
      }
    }
    puts [format "%-16s %-5s strip %7.2f um deep, %4d cells with %5d signal pins" [$inst getName] $face \
      [expr {($face eq "north" ? $y1 - $y0 : $x1 - $x0) / double($dbu)}] $cells $pins]
  }
}

# overflow by layer and place
set summary {}
puts "\noverflowed gcells"
puts [format "%-6s %9s %9s %4s %4s  %s" layer x_um y_um use cap place]
for {set x 0} {$x < [llength $grid_x]} {incr x} {
  for {set y 0} {$y < [llength $grid_y]} {incr y} {
    foreach layer $layers {
      set c [$grid getCapacity $layer $x $y]
      set u [$grid getUsage $layer $x $y]
      if {$u <= $c} {
        continue
      }
      set x0 [lindex $grid_x $x]
      set y0 [lindex $grid_y $y]
      set x1 [expr {$x0 + $tile}]
      set y1 [expr {$y0 + $tile}]
      set place elsewhere
      foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
          if {$y0 < [$box yMax] && [$box yMax] < $y1} { set place "$name north edge" }
          if {$y0 < [$box yMin] && [$box yMin] < $y1} { set place "$name south edge" }
          if {$y0 >= [$box yMax] && $y0 < [$box yMax] + 3 * $tile} { set place "$name north, [expr {($y0 - [$box yMax]) / $tile + 1}] rows out" }
        }
        if {$y1 > [$box yMin] && $y0 < [$box yMax]} {
          if {$x0 < [$box xMin] && [$box xMin] < $x1} { set place "$name west edge" }
          if {$x0 < [$box xMax] && [$box xMax] < $x1} { set place "$name east edge" }
        }
      }
      set over [expr {$u - $c}]
      dict incr summary "[$layer getName] [$layer getDirection] | $place" [expr {int($over)}]
      puts [format "%-6s %9.2f %9.2f %4.0f %4.0f  %s" [$layer getName] [expr {$x0 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] $u $c $place]
    }
  }
}
puts "\noverflow by layer and place"
foreach key [lsort [dict keys $summary]] {
  puts [format "%5d  %s" [dict get $summary $key] $key]
}
puts [format "%5d  total" [tcl::mathop::+ 0 {*}[dict values $summary]]]
