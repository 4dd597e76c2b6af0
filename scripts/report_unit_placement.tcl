# Where a unit's cells stand against the cells that it connects to
# Reads UNIT_DB (default build/flow/4_place.odb) and prints, for the unit
# whose instance names start with UNIT_PREFIX (a literal prefix, as the
# database spells it, such as 'g_engine\[0\].u_engine.u_flip_syndrome/'),
# the number and centroid of
# its cells, and for each other unit that shares a signal net with it the
# number and centroid of its pins on those nets, in um. Nets with more than
# UNIT_MAX_PINS pins (default 16), such as resets and scan enables, are
# left out.
set db [expr {[info exists ::env(UNIT_DB)] ? $::env(UNIT_DB) : "build/flow/4_place.odb"}]
if {![info exists ::env(UNIT_PREFIX)]} {
  error "unit placement: UNIT_PREFIX is not set"
}
set max_pins [expr {[info exists ::env(UNIT_MAX_PINS)] ? $::env(UNIT_MAX_PINS) : 16}]
set prefix $::env(UNIT_PREFIX)
proc in_unit {name} {
  return [string equal -length [string length $::prefix] $::prefix $name]
}
read_db $db
set block [ord::get_db_block]
proc unit_of {name} {
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return "(top level)"
}
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {[in_unit [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr count
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
if {$count == 0} {
  error "unit placement: no instance name starts with $prefix"
}
puts [format "unit %s: %d cells, centroid %.0f %.0f" $prefix $count \
  [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
set others [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_pins} {
    continue
  }
  set inside 0
  set outside {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[in_unit [$inst getName]]} {
      incr inside
    } else {
      lappend outside $inst
    }
  }
  if {$inside == 0} {
    continue
  }
  foreach inst $outside {
    lassign [$inst getLocation] x y
    dict lappend others [unit_of [$inst getName]] [list $x $y]
  }
}
foreach unit [lsort [dict keys $others]] {
  set points [dict get $others $unit]
  set cx 0.0
  set cy 0.0
  foreach point $points {
    set cx [expr {$cx + [lindex $point 0]}]
    set cy [expr {$cy + [lindex $point 1]}]
  }
  set n [llength $points]
  puts [format "  connects to %s: %d pins, centroid %.0f %.0f" $unit $n [expr {$cx / $n / 1000.0}] [expr {$cy / $n / 1000.0}]]
}
