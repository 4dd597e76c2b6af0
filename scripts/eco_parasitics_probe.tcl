# ECO parasitics probe: which nets the repairs leave without parasitics
# Reads a routed database and its SPEF, as the ECO stage does, makes new
# nets with repair_design, and counts the drivers that OpenSTA finds
# without parasitics before and after, with no parasitics source (as
# read_spef leaves it) or with the placement source (as the ECO stage
# sets it). It prints the wire capacitance of the first new nets. The
# environment gives DB, SDC, SPEF, LIB, PLATFORM and SOURCE ("none" or
# "placement"). The probe fails, as the ECO stage does, where the repairs
# add drivers without parasitics.
read_liberty $::env(LIB)
read_db $::env(DB)
source $::env(PLATFORM)/setRC.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc report_timing_line {label} {
  puts [format "probe, %s: worst setup slack %.3f ns, setup tns %.3f ns" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max]]
}
proc unannotated_drivers {} {
  with_output_to_variable report { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $report -> full]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "probe: report_parasitic_annotation printed no driver counts"
  }
  return [list $full $partial]
}

report_timing_line "routed"
switch $::env(SOURCE) {
  none {}
  placement { est::set_parasitics_src placement }
  default { error "probe: SOURCE is none or placement" }
}
set block [ord::get_db_block]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
lassign [unannotated_drivers] full_before partial_before
puts "probe, source $::env(SOURCE): $full_before unannotated and $partial_before partly annotated drivers before the repair"
global_route -start_incremental
repair_design -max_wire_length 25
report_timing_line "repaired, estimated"
set new_nets {}
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]]} {
    lappend new_nets [$net getName]
  }
}
lassign [unannotated_drivers] full_after partial_after
puts "probe, source $::env(SOURCE): [llength $new_nets] new nets; $full_after unannotated and $partial_after partly annotated drivers after the repair"
foreach name [lrange $new_nets 0 3] {
  puts "probe: new net $name"
  report_net -digits 4 $name
}
if {$full_after + $partial_after > $full_before + $partial_before} {
  error "probe: the repair left [expr {$full_after + $partial_after - $full_before - $partial_before}] more drivers without parasitics"
}
