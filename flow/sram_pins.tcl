# Registers, drivers and ties at the SRAM pins, ahead of repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_tie_master sky130_fd_sc_hd__conb_1

# pin drivers
# No single cell meets the 0.04 ns limit of the address pins at ss (0.061 ns
# for buf_12 beside the pin, make sram-pin-slew). A buf_16 with two
# clkinv_16 behind it reaches 0.037 ns, so limited pins get that chain and
# the other inputs a buf_12.
set sram_pin_buffer sky130_fd_sc_hd__buf_12
set limited_buffer sky130_fd_sc_hd__buf_16
set limited_inverters {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
if {[llength $limited_inverters] % 2} {
  error "sram pins: an odd number of inverters would invert the pin"
}

# distances from the macro edge (um)
# The global route's gcell row that a macro edge cuts, 6.9 um deep, keeps
# almost no capacity across the edge. With these cells inside it, within
# 10 um of the edge, it overflowed on 146 edges against 57 without them
# (run R29), so every cell stands clear of it. Nearest come the drivers of
# the address and mask pins, which carry the views' 0.04 ns slew limit,
# then the capture registers, the other buffers and the registers that
# drive them. Legalization spreads each row along the edge.
set limited_pins {addr0* addr1* wmask0*}
set limited_standoff 9.0
set capture_standoff 11.7
set buffer_standoff 14.4
set register_standoff 17.1
set gate_register_standoff 19.8

# macro edge nearest to a pin
proc pin_side {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set gaps [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set side west
  dict for {name gap} $gaps {
    if {$gap < [dict get $gaps $side]} {
      set side $name
    }
  }
  return $side
}

# point outside the macro edge nearest to a pin, in DBU
proc beside_pin {iterm standoff} {
  global dbu
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set offset [expr {round($standoff * $dbu)}]
  switch [pin_side $iterm] {
    west {return [list [expr {[$box xMin] - $offset}] $y]}
    east {return [list [expr {[$box xMax] + $offset}] $y]}
    south {return [list $x [expr {[$box yMin] - $offset}]]}
    north {return [list $x [expr {[$box yMax] + $offset}]]}
  }
}

proc move_to {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Scan inputs do not count as loads. A moved register keeps its place in
# its chain, and repair buffers the longer scan net that this leaves.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      lappend loads $iterm
    }
  }
  return $loads
}

# name for a new cell or net at a pin
proc pin_name {iterm suffix} {
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_$suffix"
  return [string map {/ _ . _ [ _ ] {} \\ {}} $name]
}

proc is_limited {iterm} {
  global limited_pins
  foreach pattern $limited_pins {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}

# A chain of inverters between a pin and the buffer that drives it
proc drive_through_inverters {iterm masters} {
  global block pin_drivers pin_inverters
  set net [$iterm getNet]
  set stage 0
  foreach master $masters {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $master] [pin_name $iterm inverter$stage]]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block [pin_name $iterm inverted$stage]]
    [$inverter findITerm Y] connect $net
    lappend pin_drivers [$inverter findITerm Y]
    incr stage
  }
  $iterm disconnect
  $iterm connect $net
  lappend pin_inverters $iterm
}

# free sites for a cell near a pin
# A site must be on a row, clear of hard blockages and fixed cells, and put
# the cell's center at least the standoff out from the pin's macro edge.
# Returns {cost x y orient} by rising Manhattan distance from the pin.
proc free_sites {iterm master standoff reach obstacles} {
  global block dbu
  set width [$master getWidth]
  set height [$master getHeight]
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set side [pin_side $iterm]
  set clearance [expr {round($standoff * $dbu)}]
  set sites {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set center_y [expr {$y + $height / 2}]
    if {abs($center_y - $pin_y) > $reach || [$row_box yMax] - $y < $height} {
      continue
    }
    set pitch [$row getSpacing]
    set row_x [$row_box xMin]
    set first [expr {max(0, ($pin_x - $reach - $width / 2 - $row_x) / $pitch)}]
    set last [expr {min(([$row_box xMax] - $width - $row_x) / $pitch, ($pin_x + $reach - $row_x) / $pitch)}]
    set blocked {}
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$y0 < $y + $height && $y < $y1} {
        lappend blocked [list $x0 $x1]
      }
    }
    for {set site $first} {$site <= $last} {incr site} {
      set x [expr {$row_x + $site * $pitch}]
      set center_x [expr {$x + $width / 2}]
      switch $side {
        west {set out [expr {[$box xMin] - $center_x}]}
        east {set out [expr {$center_x - [$box xMax]}]}
        south {set out [expr {[$box yMin] - $center_y}]}
        north {set out [expr {$center_y - [$box yMax]}]}
      }
      if {$out < $clearance} {
        continue
      }
      set free 1
      foreach span $blocked {
        if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend sites [list [expr {abs($center_x - $pin_x) + abs($center_y - $pin_y)}] $x $y [$row getOrient]]
      }
    }
  }
  return [lsort -integer -index 0 $sites]
}

# first site of a list that overlaps none of the boxes
proc first_free {sites width height boxes} {
  foreach site $sites {
    lassign $site cost x y
    set free 1
    foreach cell $boxes {
      lassign $cell x0 y0 x1 y1
      if {$x0 < $x + $width && $x < $x1 && $y0 < $y + $height && $y < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      return $site
    }
  }
  return ""
}

proc site_box {site width height} {
  lassign $site cost x y
  list $x $y [expr {$x + $width}] [expr {$y + $height}]
}

# boxes of the placed inverters but the skipped ones
proc boxes_of {placed skip} {
  global pin_choices
  set boxes {}
  dict for {index site} $placed {
    if {$index ni $skip} {
      lassign [lindex $pin_choices $index] iterm inverter sites sram width height
      lappend boxes [site_box $site $width $height]
    }
  }
  return $boxes
}

proc nearest_free {index placed} {
  global pin_choices
  lassign [lindex $pin_choices $index] iterm inverter sites sram width height
  set site [first_free $sites $width $height [boxes_of $placed {}]]
  if {$site eq ""} {
    error "sram pins: the sites near [[$iterm getInst] getName]/[[$iterm getMTerm] getName] are taken"
  }
  return $site
}

# each pin in turn takes its nearest free site
proc place_in_order {order} {
  set placed {}
  foreach index $order {
    dict set placed $index [nearest_free $index $placed]
  }
  return $placed
}

# the pin whose nearest free site is farthest takes it first
proc place_farthest_first {waiting} {
  set placed {}
  while {[llength $waiting]} {
    set worst -1
    foreach index $waiting {
      set site [nearest_free $index $placed]
      if {[lindex $site 0] > $worst} {
        set worst [lindex $site 0]
        set chosen $index
        set chosen_site $site
      }
    }
    dict set placed $chosen $chosen_site
    set waiting [lsearch -all -inline -not -exact $waiting $chosen]
  }
  return $placed
}

# A pin takes a nearer site from the one inverter in its way when that
# inverter then finds a free site that is also nearer than the pin's old one.
proc exchange_sites {placed} {
  global pin_choices
  set swapped 1
  while {$swapped} {
    set swapped 0
    set order {}
    dict for {index site} $placed {
      lappend order [list [lindex $site 0] $index]
    }
    foreach entry [lsort -integer -decreasing -index 0 $order] {
      set index [lindex $entry 1]
      set cost [lindex [dict get $placed $index] 0]
      lassign [lindex $pin_choices $index] iterm inverter sites sram width height
      foreach site $sites {
        if {[lindex $site 0] >= $cost} {
          break
        }
        lassign [site_box $site $width $height] x0 y0 x1 y1
        set blocking {}
        dict for {other other_site} $placed {
          lassign [lindex $pin_choices $other] - - - - other_width other_height
          lassign [site_box $other_site $other_width $other_height] other_x0 other_y0 other_x1 other_y1
          if {$other != $index && $other_x0 < $x1 && $x0 < $other_x1 && $other_y0 < $y1 && $y0 < $other_y1} {
            lappend blocking $other
          }
        }
        if {[llength $blocking] != 1} {
          continue
        }
        set other [lindex $blocking 0]
        lassign [lindex $pin_choices $other] - - other_sites - other_width other_height
        set boxes [concat [boxes_of $placed [list $index $other]] [list [list $x0 $y0 $x1 $y1]]]
        set other_site [first_free $other_sites $other_width $other_height $boxes]
        if {$other_site ne "" && [lindex $other_site 0] < $cost} {
          dict set placed $index $site
          dict set placed $other $other_site
          set swapped 1
          break
        }
      }
    }
  }
  return $placed
}

# SRAM instances
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $bank_master $store_master]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  error "sram pins: [llength $srams] SRAMs found, 8 expected"
}

# ties
# Each tied pin gets a tie cell of its own beside it. A shared tie across
# the die gives a long constant net, which repair buffers, and a buffer on
# an address or mask pin breaks its 0.04 ns slew limit.
set tie_master [[ord::get_db] findMaster $sram_tie_master]
set old_ties {}
set tie_count 0
set pin_drivers {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $sram_tie_master} {
      continue
    }
    set output [[$driver getMTerm] getName]
    set tie [odb::dbInst_create $block $tie_master [pin_name $iterm tie]]
    set tie_net [odb::dbNet_create $block [pin_name $iterm tied]]
    $iterm disconnect
    $iterm connect $tie_net
    [$tie findITerm $output] connect $tie_net
    move_to $tie [beside_pin $iterm $limited_standoff]
    lappend pin_drivers [$tie findITerm $output]
    if {[lsearch -exact $old_ties [$driver getInst]] < 0} {
      lappend old_ties [$driver getInst]
    }
    incr tie_count
  }
}
foreach tie $old_ties {
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  if {[[$tie findITerm HI] getNet] eq "NULL" && [[$tie findITerm LO] getNet] eq "NULL"} {
    odb::dbInst_destroy $tie
  }
}
puts "sram pins: $tie_count tie cells beside their pins, [llength $old_ties] shared ties replaced"

# input pins
# The register that drives a pin, or the wrapper gate and its registers,
# moves beside the pin, and a buffer of its own drives the pin.
set sta_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}
set moved 0
set buffered 0
set chained 0
set pin_inverters {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$iterm isClocked]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    if {[[$source getMaster] getName] eq $sram_tie_master} {
      continue
    }
    if {[is_register $source]} {
      move_to $source [beside_pin $iterm $register_standoff]
      incr moved
    } elseif {[llength [net_loads $net]] == 1} {
      move_to $source [beside_pin $iterm $register_standoff]
      incr moved
      foreach input [$source getITerms] {
        set input_net [$input getNet]
        if {![$input isInputSignal] || $input_net eq "NULL"} {
          continue
        }
        set input_driver [net_driver $input_net]
        if {$input_driver ne "" && [is_register [$input_driver getInst]] && [llength [net_loads $input_net]] == 1} {
          move_to [$input_driver getInst] [beside_pin $iterm $gate_register_standoff]
          incr moved
        }
      }
    }
    set pin [dict get $sta_pins $iterm]
    set limited [is_limited $iterm]
    set buffer [expr {$limited ? $limited_buffer : $sram_pin_buffer}]
    set location [lmap coordinate [beside_pin $iterm $buffer_standoff] {expr {$coordinate / double($dbu)}}]
    set name [string map {[ _ ] {}} "sram_[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $buffer -load_pins [list $pin] -location $location \
      -buffer_name ${name}_buffer -net_name ${name}_driven
    lappend pin_drivers [net_driver [$iterm getNet]]
    if {$limited} {
      drive_through_inverters $iterm $limited_inverters
      incr chained
    }
    incr buffered
  }
}
puts "sram pins: $moved drivers moved, $buffered pins buffered, $chained of them through [llength $limited_inverters] inverters"

# pin inverters
# Legalization chose at random which cell of a chain kept the site beside
# the pin, and on the east faces the pin buffers and registers often won
# it, leaving the last inverter 21 to 29 um out (run R40). Its wire is most
# of the pin's slew, so the last inverter of every chain is put on the
# nearest free site now and held FIRM, and the cells behind it are placed
# one cell further out.
set pin_reach [expr {round(30.0 * $dbu)}]
set obstacles {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set near_sram {}
foreach sram $srams {
  set box [$sram getBBox]
  set near {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x1 > [$box xMin] - 2 * $pin_reach && $x0 < [$box xMax] + 2 * $pin_reach
        && $y1 > [$box yMin] - 2 * $pin_reach && $y0 < [$box yMax] + 2 * $pin_reach} {
      lappend near $obstacle
    }
  }
  dict set near_sram [$sram getName] $near
}
set pin_choices {}
foreach iterm $pin_inverters {
  set inverter [[net_driver [$iterm getNet]] getInst]
  set master [$inverter getMaster]
  set near [dict get $near_sram [[$iterm getInst] getName]]
  set sites [free_sites $iterm $master $limited_standoff $pin_reach $near]
  if {$sites eq ""} {
    error "sram pins: no free site within 30 um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend pin_choices [list $iterm $inverter $sites [[$iterm getInst] getName] [$master getWidth] [$master getHeight]]
}

# Each macro keeps the placement with the nearest farthest inverter, from
# three orders of choice: farthest first and along each face both ways.
set all {}
set along {}
for {set index 0} {$index < [llength $pin_choices]} {incr index} {
  lappend all $index
  set iterm [lindex $pin_choices $index 0]
  lassign [$iterm getAvgXY] found x y
  lappend along [list [expr {[pin_side $iterm] in {west east} ? $y : $x}] $index]
}
set along [lmap entry [lsort -integer -index 0 $along] {lindex $entry 1}]
set trials [list [place_farthest_first $all] [place_in_order $along] [place_in_order [lreverse $along]]]
set pin_sites {}
foreach sram $srams {
  set best ""
  foreach trial $trials {
    set worst 0
    set total 0
    set choice {}
    dict for {index site} [exchange_sites $trial] {
      if {[lindex $pin_choices $index 3] eq [$sram getName]} {
        dict set choice $index $site
        set worst [expr {max($worst, [lindex $site 0])}]
        incr total [lindex $site 0]
      }
    }
    if {$best eq "" || $worst < [lindex $best 0] || ($worst == [lindex $best 0] && $total < [lindex $best 1])} {
      set best [list $worst $total $choice]
    }
  }
  set pin_sites [dict merge $pin_sites [lindex $best 2]]
}
dict for {index site} $pin_sites {
  lassign [lindex $pin_choices $index] iterm inverter sites sram width height
  lassign [site_box $site $width $height] x0 y0 x1 y1
  foreach box [boxes_of $pin_sites [list $index]] {
    lassign $box other_x0 other_y0 other_x1 other_y1
    if {$other_x0 < $x1 && $x0 < $other_x1 && $other_y0 < $y1 && $y0 < $other_y1} {
      error "sram pins: the inverters of two macros overlap"
    }
  }
}

set farthest 0
dict for {index site} $pin_sites {
  lassign [lindex $pin_choices $index] iterm inverter
  lassign $site cost x y orient
  $inverter setOrient $orient
  $inverter setLocation $x $y
  $inverter setPlacementStatus FIRM
  set farthest [expr {max($farthest, $cost)}]

  # earlier inverters behind the last
  set side [pin_side $iterm]
  set next $inverter
  set previous [net_driver [[$inverter findITerm A] getNet]]
  while {$previous ne "" && [[[$previous getInst] getMaster] getName] in $limited_inverters} {
    set stage [$previous getInst]
    set next_box [$next getBBox]
    set master [$stage getMaster]
    set x [expr {([$next_box xMin] + [$next_box xMax]) / 2}]
    set y [expr {([$next_box yMin] + [$next_box yMax]) / 2}]
    switch $side {
      west {set x [expr {[$next_box xMin] - [$master getWidth] / 2}]}
      east {set x [expr {[$next_box xMax] + [$master getWidth] / 2}]}
      south {set y [expr {[$next_box yMin] - [$master getHeight] / 2}]}
      north {set y [expr {[$next_box yMax] + [$master getHeight] / 2}]}
    }
    move_to $stage [list $x $y]
    set next $stage
    set previous [net_driver [[$stage findITerm A] getNet]]
  }
}
puts [format "sram pins: %d pin inverters held beside their pins, the farthest %.1f um away" \
  [llength $pin_inverters] [expr {$farthest / double($dbu)}]]

# Repair must neither remove nor resize the cells of an inverter chain.
# global_connect skips cells marked so, so their supplies are joined first.
# A plain pin buffer has only its output net marked, because repair_design
# stops (RSZ-3006) where it would buffer ahead of a marked cell, as it did
# on a write data net shared by two banks in the first placement of the
# current RTL.
global_connect
foreach driver $pin_drivers {
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] eq $sram_pin_buffer} {
    [$driver getNet] setDoNotTouch 1
  } else {
    $inst setDoNotTouch 1
  }
}

# output pins
# Read data is captured beside the macro, since a dout pin allows only
# 27.6 fF. A capture register behind one small gate moves with the gate.
set captured 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[is_register $inst]} {
        move_to $inst [beside_pin $iterm $capture_standoff]
        incr captured
        continue
      }
      set output_net ""
      set inputs 0
      foreach gate_pin [$inst getITerms] {
        if {[$gate_pin isOutputSignal]} {
          set output_net [$gate_pin getNet]
        }
        incr inputs [$gate_pin isInputSignal]
      }
      if {$output_net eq "" || $output_net eq "NULL" || $inputs > 3} {
        continue
      }
      move_to $inst [beside_pin $iterm $capture_standoff]
      foreach next [net_loads $output_net] {
        if {[is_register [$next getInst]]} {
          move_to [$next getInst] [beside_pin $iterm $register_standoff]
          incr captured
        }
      }
    }
  }
}
puts "sram pins: $captured capture registers moved"
