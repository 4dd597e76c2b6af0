# Setup slack by unit, SRAM read paths and SRAM output loads on a placed database
# Usage: openroad -no_init -exit scripts/report_placed_timing.tcl (env PLACED_DB, default build/flow/4_place.odb)
source flow/settings.tcl

set placed_db build/flow/4_place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $placed_db
source flow/layer_rc.tcl
read_sdc $sdc
estimate_parasitics -placement

# units
# Endpoints are sorted into units by the first pattern that matches their
# register name, and the rest are ports.
set units {
  rs_search      {*u_rs_decoder*u_search*}
  rs_solver      {*u_rs_decoder*u_solver*}
  rs_fold        {*u_rs_decoder*u_fold*}
  rs_decoder     {*u_rs_decoder*}
  ibm_solver     {*u_engine*u_ibm_solver*}
  chien_search   {*u_engine*u_chien_search*}
  correction     {*u_engine*u_correction_writer*}
  flip_syndrome  {*u_engine*u_flip_syndrome*}
  row_engine     {*u_engine*}
  sequencer      {*u_stage_sequencer*}
  out_port       {*u_out_port*}
  in_port        {*u_in_port*}
  bank_switch    {*u_bank_switch*}
  banks          {*u_bank*}
  stores         {*u_store*}
  syndrome_gen   {*u_syndrome_gen*}
  ports          {*}
}

set worst [dict create]
set failing [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set clock [get_property [get_property $path endpoint_clock] name]
  foreach {unit pattern} $units {
    if {[string match $pattern $pin]} {
      break
    }
  }
  set key "$clock $unit"
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  if {$slack < 0} {
    dict incr failing $key
  } elseif {![dict exists $failing $key]} {
    dict set failing $key 0
  }
}
if {[dict size $worst] == 0} {
  error "no timing paths found"
}

puts "unit setup slack (clock unit worst_ns failing_endpoints)"
foreach key [lsort [dict keys $worst]] {
  puts [format "  %-24s %8.2f %6d" $key [dict get $worst $key] [dict get $failing $key]]
}
report_worst_slack -max
report_tns

# SRAM read paths and output loads
# The SRAM outputs allow 27.6 fF, so every read is captured beside the macro.
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] != 8} {
  error "expected 8 SRAM macros, found [llength $macros]"
}
set dout_limit 27.6e-15
set dout_worst 0.0
set dout_count 0
set dout_over {}
foreach macro $macros {
  set name [get_full_name $macro]
  set douts [get_pins -of_objects $macro -filter "direction == output"]
  puts "=== read path $name"
  report_checks -path_delay max -through $douts -format end
  foreach pin $douts {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set load [$net capacitance [sta::cmd_scene] max]
    incr dout_count
    if {$load > $dout_worst} {
      set dout_worst $load
    }
    if {$load > $dout_limit} {
      lappend dout_over "[get_full_name $pin] [format %.1f [expr {$load * 1e15}]] fF"
    }
  }
}
puts [format "SRAM output load: %d pins, largest %.1f fF, limit %.1f fF" $dout_count [expr {$dout_worst * 1e15}] [expr {$dout_limit * 1e15}]]
if {$dout_count == 0} {
  error "no connected SRAM output found"
}
foreach line $dout_over {
  puts "over limit: $line"
}
if {[llength $dout_over] > 0} {
  error "[llength $dout_over] SRAM outputs carry more than the limit"
}
