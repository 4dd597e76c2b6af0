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

# point outside the macro edge nearest to a pin, in DBU
proc beside_pin {iterm standoff} {
  global dbu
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
  set offset [expr {round($standoff * $dbu)}]
  switch $side {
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
  global block limited_standoff pin_drivers
  set net [$iterm getNet]
  set stage 0
  foreach master $masters {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $master] [pin_name $iterm inverter$stage]]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block [pin_name $iterm inverted$stage]]
    [$inverter findITerm Y] connect $net
    move_to $inverter [beside_pin $iterm $limited_standoff]
    lappend pin_drivers [$inverter findITerm Y]
    incr stage
  }
  $iterm disconnect
  $iterm connect $net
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

# Repair must neither remove nor resize the pin drivers. global_connect
# skips cells marked so, so their supplies are joined first.
global_connect
foreach driver $pin_drivers {
  [$driver getInst] setDoNotTouch 1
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
