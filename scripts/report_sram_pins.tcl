# Registers, output loads and input slews at the SRAM pins of a placed database
# Usage: openroad -no_init -exit scripts/report_sram_pins.tcl (env SRAM_PINS_DB, default build/flow/4_place.odb)
source flow/settings.tcl

set pins_db build/flow/4_place.odb
if {[info exists ::env(SRAM_PINS_DB)]} {
  set pins_db $::env(SRAM_PINS_DB)
}

# corners
# The SRAMs are read from the kit's own views, with the 0.04 ns limit on
# their address and mask pins that sign-off judges.
set sram_views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set corners {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
define_corners {*}[dict keys $corners]
dict for {corner name} $corners {
  read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$name.lib
  foreach master [list $bank_master $store_master] {
    read_liberty -corner $corner $sram_views/${master}_TT_1p8V_25C.lib
  }
}
read_db $pins_db
source $platform/setRC.tcl
read_sdc $sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -digits 4 -scenes $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "no slew read at [get_full_name $pin] ($corner): $text"
  }
  return [expr {max($rise, $fall)}]
}

proc distance {iterm inst} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {(abs($center_x - $x) + abs($center_y - $y)) / double($dbu)}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

# The cell that an input pin's data comes from, through buffers and inverters
proc source_cell {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 4} {incr step} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || ![single_input $driver]} {
      return $driver
    }
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set net [$other getNet]
      }
    }
  }
  return $driver
}

# The register that captures an output pin, through buffers and at most
# one other gate
proc capture_register {iterm} {
  set nets [list [$iterm getNet]]
  set gates 0
  for {set step 0} {$step < 4 && [llength $nets] > 0} {incr step} {
    set next_nets {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] in {SCD SCE}} {
          continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential]} {
          return $inst
        }
        if {![single_input $inst] && [incr gates] > 1} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

# pins by SRAM and group
set limit_ff 27.56
set rows {}
set totals {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  set sram_name [get_full_name $sram]
  set groups {}
  foreach pin [get_pins -of_objects $sram] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    regsub {\[.*} [[$iterm getMTerm] getName] {} group
    if {[$iterm isOutputSignal]} {
      set register [capture_register $iterm]
      set load [expr {1e15 * [[$pin net] capacitance [sta::find_scene tt] max]}]
      dict lappend groups $group [list \
        [expr {$register eq "" ? -1 : [distance $iterm $register]}] $load {} [expr {$register eq "" ? "" : [[$register getMaster] getName]}]]
      continue
    }
    set source [source_cell $iterm]
    set slews [lmap corner [dict keys $corners] {pin_slew $pin $corner}]
    set kind [expr {$source eq "" ? "" : [[$source getMaster] getName]}]
    dict lappend groups $group [list [expr {$source eq "" ? -1 : [distance $iterm $source]}] \
      [distance $iterm [[net_driver $net] getInst]] $slews $kind]
  }
  dict for {group entries} $groups {
    set far 0
    set near 0
    set load 0
    set slews {0 0 0}
    set over_load 0
    set over_slew {0 0 0}
    set kinds {}
    foreach entry $entries {
      lassign $entry span pin_load pin_slews kind
      set far [expr {max($far, $span)}]
      if {$kind ni $kinds} {
        lappend kinds $kind
      }
      if {$pin_slews eq ""} {
        set load [expr {max($load, $pin_load)}]
        incr over_load [expr {$pin_load > $limit_ff}]
      } else {
        set near [expr {max($near, $pin_load)}]
      }
      if {$pin_slews ne ""} {
        set slews [lmap worst $slews slew $pin_slews {expr {max($worst, $slew)}}]
      }
    }
    set kinds [lmap kind $kinds {string map {sky130_fd_sc_hd__ ""} $kind}]
    if {[llength $kinds] > 2} {
      set kinds [concat [lrange $kinds 0 1] ...]
    }
    if {[string match dout* $group]} {
      puts [format "%-16s %-7s %3d pins  source %6.1f um (%s)  load %6.2f fF, %d over %.2f" \
        $sram_name $group [llength $entries] $far [join $kinds ,] $load $over_load $limit_ff]
    } else {
      puts [format "%-16s %-7s %3d pins  source %6.1f um (%s)  driver %5.1f um  slew ss %.4f tt %.4f ff %.4f ns" \
        $sram_name $group [llength $entries] $far [join $kinds ,] $near {*}$slews]
    }
  }
}

# limits as sign-off reads them
# Worst slew against each pin's own limit, by corner, over the SRAM pins.
foreach corner [dict keys $corners] {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $corner -violators
  set text [sta::redirect_string_end]
  set over [lsort -unique [regexp -all -inline -line {^u_(?:bank|store)[0-9]/u_sram/\S+} $text]]
  set counts {}
  foreach pin $over {
    regsub {\[.*} [lindex [split $pin /] 2] {} group
    dict incr counts $group
  }
  puts [format "SRAM input pins over their slew limit at %s: %d (%s)" $corner [llength $over] $counts]
}
