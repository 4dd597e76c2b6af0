# Wire length and unit spread of a placed database (UNIT_DB)
read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# half-perimeter wire length
# Chain wires are the Manhattan lengths from each scan input to its driver.
set hpwl 0.0
set small_hpwl 0.0
set chain 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set points {}
  set driver ""
  set scan_loads {}
  foreach iterm [$net getITerms] {
    set point [centre [$iterm getInst]]
    lappend points $point
    if {[$iterm isOutputSignal]} {
      set driver $point
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_loads $point
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    lappend points $point
    if {$driver eq "" && [$bterm getIoType] eq "INPUT"} {
      set driver $point
    }
  }
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set hpwl [expr {$hpwl + $length}]
  if {[llength [$net getITerms]] <= 16} {
    set small_hpwl [expr {$small_hpwl + $length}]
  }
  if {$driver ne ""} {
    foreach point $scan_loads {
      set chain [expr {$chain + abs([lindex $point 0] - [lindex $driver 0]) + abs([lindex $point 1] - [lindex $driver 1])}]
    }
  }
}
puts [format "spread: hpwl %.3f m, nets of up to 16 pins %.3f m, chain wires %.3f m" \
  [expr {$hpwl / $dbu / 1e6}] [expr {$small_hpwl / $dbu / 1e6}] [expr {$chain / $dbu / 1e6}]]

# sequencer sides
# The share of the stage sequencer's cells north of the syndrome stores'
# centre line, by subunit.
set line_sum 0.0
set stores 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_store*/* [$inst getName]]} {
    set line_sum [expr {$line_sum + [lindex [centre $inst] 1]}]
    incr stores
  }
}
if {$stores == 0} {
  error "spread: no syndrome store"
}
set line [expr {$line_sum / $stores}]
set sides [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {u_stage_sequencer/*} $name]} {
    continue
  }
  set parts [split $name /]
  set part [expr {[llength $parts] > 2 ? [lindex $parts 1] : "(own cells)"}]
  set north [expr {[lindex [centre $inst] 1] > $line}]
  dict lappend sides $part $north
  dict lappend sides all $north
}
dict for {part flags} $sides {
  set north [tcl::mathop::+ {*}$flags]
  puts [format "spread: sequencer %s %d of %d cells north of the stores' centre line, %.0f%%" \
    $part $north [llength $flags] [expr {100.0 * $north / [llength $flags]}]]
}

# bank switch against the SRAM pins
set count 0
set total 0.0
set worst 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![string match {u_bank_switch/*} [$cell getName]]} {
        continue
      }
      lassign [centre $cell] x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / $dbu}]
      incr count
      set total [expr {$total + $distance}]
      set worst [expr {max($worst, $distance)}]
    }
  }
}
if {$count == 0} {
  error "spread: no bank switch cell on an SRAM pin"
}
puts [format "spread: bank switch cells on SRAM pins %d, mean %.0f um, worst %.0f um from the pin" \
  $count [expr {$total / $count}] $worst]

# units west to east
set sums [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^([^/]+)/} [$inst getName] -> unit]} {
    continue
  }
  lassign [centre $inst] x y
  if {[dict exists $sums $unit]} {
    lassign [dict get $sums $unit] sx sy n
  } else {
    lassign {0.0 0.0 0} sx sy n
  }
  dict set sums $unit [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
}
set order {}
dict for {unit sum} $sums {
  lassign $sum sx sy n
  if {$n >= 100} {
    lappend order [list $unit [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}] $n]
  }
}
foreach entry [lsort -real -index 1 $order] {
  lassign $entry unit x y n
  puts [format "spread: unit %-45s %6d cells at %5.0f %5.0f" $unit $n $x $y]
}
