# Placement blockages in the gcells cut by the SRAMs' north and east edges
# The global router gives the gcell row that a macro's north edge cuts no
# vertical capacity on met2 and met4, and the column that an east edge cuts
# none on the pin layer met3, although the part outside the macro is open.
# A cell placed there can only be left sideways, so its nets overflow the
# gcell (runs R24 and R25). The part of each such gcell outside the macro is
# kept free of cells. The gcell size is macro_row_pitch, with the grid at
# the origin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {round($macro_row_pitch * $dbu)}]
set core [$block getCoreArea]

# The tap cells of the floorplan stay where they are, so each strip is
# blocked between them. The gaps they leave are too narrow for logic.
proc block_strip {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMax] > $x0 && [$box xMin] < $x1
        && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend taps [list [$box xMin] [$box xMax]]
    }
  }
  set count 0
  set start $x0
  foreach tap [lsort -integer -index 0 $taps] {
    lassign $tap tap_x0 tap_x1
    if {$tap_x0 > $start} {
      odb::dbBlockage_create $block $start $y0 $tap_x0 $y1
      incr count
    }
    set start [expr {max($start, $tap_x1)}]
  }
  if {$start < $x1} {
    odb::dbBlockage_create $block $start $y0 $x1 $y1
    incr count
  }
  return $count
}

set edge_blockages 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set north_end [expr {min(([$box yMax] / $gcell + 1) * $gcell, [$core yMax])}]
  set east_end [expr {min(([$box xMax] / $gcell + 1) * $gcell, [$core xMax])}]
  if {$north_end > [$box yMax]} {
    incr edge_blockages [block_strip [$box xMin] [$box yMax] [$box xMax] $north_end]
  }
  if {$east_end > [$box xMax]} {
    incr edge_blockages [block_strip [$box xMax] [$box yMin] $east_end [$box yMax]]
  }
}
puts "sram edges: $edge_blockages placement blockages in gcells cut by a macro's north or east edge"
