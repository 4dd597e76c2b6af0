# Clock insertion delay and skew by branch, from the arrivals at the sinks
# Usage: openroad -no_init -exit scripts/report_clock_tree.tcl (env CLOCK_DB, default build/flow/5_cts.odb)
source flow/settings.tcl
source flow/settings_route.tcl

set clock_db $build/5_cts.odb
if {[info exists ::env(CLOCK_DB)]} {
  set clock_db $::env(CLOCK_DB)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $clock_db
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock tree: [get_name $clock] is not propagated"
  }
}

# branches
# Every sink is filed under its branch: the registers fed from the clock
# port through buffers only, the registers behind each clock gate, and the
# SRAM clock pins. The depth counts the cells on the way, and an odd number
# of inverters makes the falling edge the active one.
set branches {}
set sinks [dict create]
set registers [dict create]

proc walk {net clock branch depth edge} {
  global branches sinks registers clock_gate_master
  if {$branch ni $branches} {
    lappend branches $branch
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    set output [lindex [get_pins -quiet -of_objects $inst -filter "direction == output"] 0]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      dict lappend sinks "$clock SRAM clock pins" [list $pin $edge $depth]
      if {"$clock SRAM clock pins" ni $branches} {
        lappend branches "$clock SRAM clock pins"
      }
    } elseif {[get_property $inst ref_name] eq $clock_gate_master} {
      walk [$output net] $clock "$clock gate [get_full_name $inst]" [expr {$depth + 1}] $edge
    } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      # The tree builder's dummy loads drive nothing.
      set next [$output net]
      if {$next eq "NULL"} {
        continue
      }
      set next_edge $edge
      if {[$cell is_inverter]} {
        set next_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      walk $next $clock $branch [expr {$depth + 1}] $next_edge
    } else {
      dict lappend sinks $branch [list $pin $edge $depth]
      dict set registers [get_full_name $inst] [list $pin $edge $depth $clock]
    }
  }
}

# The network has no net for a top-level pin, so the port's net is found
# in the database.
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    walk [get_nets [$net getName]] $name "$name registers" 0 rise
  }
}

# port registers
# The registers that capture from an input or launch to an output, other
# than the resets and the test controls, which have no port budget.
set ports {}
foreach port [all_inputs -no_clocks] {
  if {![string match *_rst_n [get_name $port]] && [get_name $port] ni {scan_en test_mode}} {
    lappend ports $port
  }
}
set port_registers {}
set ends [get_fanout -from $ports -endpoints_only -flat]
set starts [get_fanin -to [all_outputs] -startpoints_only -flat]
foreach inst [get_cells -quiet -of_objects [concat $ends $starts]] {
  set name [get_full_name $inst]
  if {[dict exists $registers $name] && $name ni $port_registers} {
    lappend port_registers $name
  }
}
foreach name $port_registers {
  lassign [dict get $registers $name] pin edge depth clock
  dict lappend sinks "$clock port registers" [list $pin $edge $depth]
  if {"$clock port registers" ni $branches} {
    lappend branches "$clock port registers"
  }
}

# arrivals
# The late arrival of the active edge at each corner, less the time of the
# clock edge at its source.
proc arrivals {pin edge} {
  set times [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock} [$path tag] -> corner clock mark]} {
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
      if {![dict exists $times $corner] || $time > [dict get $times $corner]} {
        dict set times $corner $time
      }
    }
  }
  $paths finish
  return $times
}

# expected branches
# Every clock needs registers and port registers, every clock gate its own
# branch, and every SRAM clock pin a place in some branch.
set failures {}
foreach clock [all_clocks] {
  foreach kind {registers "port registers"} {
    if {"[get_name $clock] $kind" ni $branches} {
      lappend branches "[get_name $clock] $kind"
    }
  }
}
set gates [lmap branch $branches {
  expr {[regexp {^\S+ gate (.+)$} $branch -> name] ? $name : [continue]}
}]
foreach inst [get_cells -hierarchical -filter "ref_name == $clock_gate_master"] {
  if {[get_full_name $inst] ni $gates} {
    lappend failures "clock gate [get_full_name $inst] is reached by no clock"
  }
}
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match clk* [[$iterm getMTerm] getName]]} {
        incr macro_pins
      }
    }
  }
}
set reached 0
dict for {branch entries} $sinks {
  if {[string match "* SRAM clock pins" $branch]} {
    incr reached [llength $entries]
  }
}
if {$reached != $macro_pins} {
  lappend failures "the trees reach $reached of $macro_pins SRAM clock pins"
}

set table {}
foreach branch $branches {
  set entries [expr {[dict exists $sinks $branch] ? [dict get $sinks $branch] : {}}]
  if {[llength $entries] == 0} {
    lappend failures "$branch has no sinks"
    continue
  }
  set depths [lmap entry $entries {lindex $entry 2}]
  if {[string match "* registers" $branch] && [tcl::mathfunc::max {*}$depths] == 0} {
    lappend failures "$branch reaches its sinks without a buffer, so no tree is built"
  }
  set late [dict create]
  foreach entry $entries {
    lassign $entry pin edge depth
    dict for {corner time} [arrivals $pin $edge] {
      dict lappend late $corner $time
    }
  }
  foreach corner $corners {
    if {![dict exists $late $corner]} {
      lappend failures "$branch has no clock arrival at $corner"
      continue
    }
    set times [dict get $late $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend table [list $corner $branch [llength $entries] \
      [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $low $mean $high]
  }
}

foreach corner $corners {
  puts "clock tree by branch at $corner (ns)"
  puts [format "  %-56s %6s %5s %8s %8s %8s %8s" branch sinks depth min mean max skew]
  foreach row $table {
    lassign $row row_corner branch count shallow deep low mean high
    if {$row_corner ne $corner} {
      continue
    }
    puts [format "  %-56s %6d %2d-%-2d %8.3f %8.3f %8.3f %8.3f" $branch $count $shallow $deep \
      [sta::time_sta_ui $low] [sta::time_sta_ui $mean] [sta::time_sta_ui $high] [sta::time_sta_ui [expr {$high - $low}]]]
  }
}

# SRAM clock pins
# Each pin is listed, since a macro's write and read paths depend on its
# own arrival against the registers beside it.
dict for {branch entries} $sinks {
  if {![string match "* SRAM clock pins" $branch]} {
    continue
  }
  puts "SRAM clock pins of [lindex $branch 0] (ns, [join $corners {, }])"
  foreach entry [lsort -index 0 -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $entries] {
    lassign $entry pin edge depth
    set times [arrivals $pin $edge]
    puts [format "  %-56s %2d %s" [get_full_name $pin] $depth \
      [join [lmap corner $corners {format %8.3f [sta::time_sta_ui [dict get $times $corner]]}]]]
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "clock tree: $failure"
  }
  error "clock tree: [llength $failures] problems"
}
puts "clock tree: every branch reached"
