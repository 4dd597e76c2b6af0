# Cell positions of a database by unit, for scripts/placement_map.py
read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $::env(MAP_CELLS) w]
puts $out "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  if {[$master isBlock]} {
    puts $out "macro $x0 $y0 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    continue
  }
  if {[string match *tapvpwrvgnd* [$master getName]] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  set unit top
  if {[regexp {^([^/]+)/} [string map {\\ {}} [$inst getName]] -> path]} {
    set unit [join [lrange [split $path .] 0 1] .]
  }
  puts $out "cell $x0 $y0 [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}] $unit"
}
close $out
