# Differences between two floorplan databases, FIRST_DB and SECOND_DB:
# die, core, rows, instances, pins, blockages and obstructions
proc summary {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set items {}

  foreach name {getDieArea getCoreArea} {
    set box [$block $name]
    dict set items "$name" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set items "row [$row getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    dict set items "instance [$inst getName]" \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set items "pin [$bterm getName]" [lsort $shapes]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
  }
  dict set items blockages [lsort $blockages]
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set items obstructions [lsort $obstructions]
  return $items
}

set first [summary $::env(FIRST_DB)]
set second [summary $::env(SECOND_DB)]
set differences 0
set kinds {}
foreach key [lsort -unique [concat [dict keys $first] [dict keys $second]]] {
  set a [expr {[dict exists $first $key] ? [dict get $first $key] : "missing"}]
  set b [expr {[dict exists $second $key] ? [dict get $second $key] : "missing"}]
  if {$a ne $b} {
    if {$differences < 20} {
      puts "differs $key: $a | $b"
    }
    incr differences
    dict incr kinds [lindex $key 0]
  }
}
foreach kind [lsort [dict keys $kinds]] {
  puts "differs by kind: $kind [dict get $kinds $kind]"
}
puts [format "compare: %d items, %d differ (%s against %s)" [dict size $first] $differences $::env(FIRST_DB) $::env(SECOND_DB)]
exit [expr {$differences > 0}]
