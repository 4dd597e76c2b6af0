# Clock-pin slew at tt, in a session with only the tt corner loaded
# Usage: openroad -no_init -exit scripts/report_clock_slew.tcl (env CLOCK_DB, default build/flow/5_cts.odb;
# CLOCK_SLEW_LIMIT in ns, default 0.150)
source flow/settings.tcl

set clock_db $build/5_cts.odb
if {[info exists ::env(CLOCK_DB)]} {
  set clock_db $::env(CLOCK_DB)
}
set limit 0.150
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set limit $::env(CLOCK_SLEW_LIMIT)
}
read_liberty $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $clock_db
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# register and SRAM clock pins
set pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
if {[llength $pins] == 0} {
  error "clock slew: no clock pins found"
}
set rows {}
foreach pin [lsort -unique $pins] {
  lappend rows [list [get_full_name $pin] [get_property $pin slew_max]]
}
set rows [lsort -real -decreasing -index 1 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 1] > $limit} {
    incr over
  }
}
puts [format "clock slew at tt: %d clock pins, worst %.1f ps, %d over %.0f ps" [llength $rows] \
  [expr {1000 * [lindex $rows 0 1]}] $over [expr {1000 * $limit}]]
foreach row [lrange $rows 0 4] {
  puts [format "  %-64s %6.1f ps" [lindex $row 0] [expr {1000 * [lindex $row 1]}]]
}
if {$over > 0} {
  error "clock slew: $over clock pins over [expr {1000 * $limit}] ps at tt"
}
