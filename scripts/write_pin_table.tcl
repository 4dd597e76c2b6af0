# Signal pin table of one revision: PIN_DB (default the revision's floorplan)
# into PIN_TABLE (default doc/pins-REVISION.csv)
source flow/settings.tcl

set revision a
if {[info exists ::env(FLOW_REVISION)]} {
  set revision $::env(FLOW_REVISION)
}
set source $build/2_floorplan.odb
if {[info exists ::env(PIN_DB)]} {
  set source $::env(PIN_DB)
}
set table doc/pins-$revision.csv
if {[info exists ::env(PIN_TABLE)]} {
  set table $::env(PIN_TABLE)
}

read_db $source
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# One row per signal pin, with its shape's centre on the edge that it
# touches, listed edge by edge along the edge.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin table: [$bterm getName] has [llength $bpins] shapes"
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set x [$box xMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set x [$box xMax]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set y [$box yMin]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set y [$box yMax]
  } else {
    error "pin table: [$bterm getName] touches no edge"
  }
  if {$edge in {west east}} {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set along [expr {[$box yMax] - [$box yMin]}]
    set position $y
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set along [expr {[$box xMax] - [$box xMin]}]
    set position $x
  }
  if {$along % 2} {
    error "pin table: [$bterm getName] has no centre on the database grid"
  }
  lappend rows [list [lsearch {west north east south} $edge] $position [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" \
    [$bterm getName] $edge [$layer getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {[$box dx] / $dbu}] [expr {[$box dy] / $dbu}]]]
}

set lines {}
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  lappend lines [lindex $row 2]
}
set out [open $table w]
puts $out "# written by scripts/write_pin_table.tcl (make pin-table) from $source, revision $revision"
puts $out "name,edge,layer,x,y,width,height"
puts $out [join $lines "\n"]
close $out
puts "pin table: [llength $rows] pins from $source into $table"
