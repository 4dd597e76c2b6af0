# Best slew at an SRAM address pin by driver cell and corner (OpenSTA)

set libs $::env(PDK_ROOT)/sky130A/libs.ref
set out_dir [expr {[info exists ::env(SLEW_BUILD)] ? $::env(SLEW_BUILD) : "build/sram_pin_slew"}]
file mkdir $out_dir

set corners {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set store_master sky130_sram_1kbyte_1rw1r_8x1024_8
set drivers {buf_16 buf_12 buf_8 bufbuf_16 clkbuf_16 inv_16 clkinv_16 dfxtp_4
  {inv_4 inv_16} {clkinv_4 clkinv_16} {clkinv_8 clkinv_16} {inv_2 inv_12} {clkinv_4 clkinv_8}
  {buf_4 clkinv_4 clkinv_8} {buf_8 clkinv_8 clkinv_16} {buf_12 clkinv_8 clkinv_16} {buf_16 clkinv_16 clkinv_16} {buf_8 clkinv_16 clkinv_16} {buf_8 inv_8 inv_16}}

# wire beside the pin
# Each driver stands a few microns from its pin, so its net gets 10 um of
# met1, the platform's signal layer, with the platform's capacitance.
set wire_length 10
set rc_file [open $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp {set_layer_rc -layer met1 -capacitance ([0-9.eE+-]+)} $rc_text -> met1_cap]} {
  error "no met1 capacitance in setRC.tcl"
}
set wire_cap [expr {$wire_length * $met1_cap}]

# test netlist
# Every driver gets its own SRAM. Its addr0[0] is driven through a dfxtp_1
# as in the design, and addr0[1] from a port with an ideal edge, which is
# the best that the cell can give. A driver may be a chain of cells (two
# inverters keep the polarity), each stage on the same short wire.
proc cell_pins {cell} {
  if {[string match dfxtp_* $cell]} {
    return {D Q}
  }
  if {[string match *inv* $cell]} {
    return {A Y}
  }
  return {A X}
}

proc chain_text {chain prefix input output} {
  set text ""
  set net $input
  set stage 0
  foreach cell $chain {
    lassign [cell_pins $cell] pin_in pin_out
    set next [expr {$stage == [llength $chain] - 1 ? $output : "${prefix}_stage$stage"}]
    if {$next ne $output} {
      append text "  wire $next;\n"
    }
    set clock [expr {$pin_in eq "D" ? ".CLK(clock), " : ""}]
    append text "  sky130_fd_sc_hd__$cell ${prefix}_$stage ($clock.$pin_in\($net), .$pin_out\($next));\n"
    set net $next
    incr stage
  }
  return $text
}

proc driver_name {chain} {
  return [join $chain +]
}

proc driver_id {chain} {
  return [join $chain _]
}

set netlist [open $out_dir/sram_pin_slew.v w]
puts $netlist "// written by scripts/sram_pin_slew.tcl"
puts $netlist "module sram_pin_slew (input clock, input data, [join [lmap chain $drivers {format "input ideal_%s" [driver_id $chain]}] {, }]);"
foreach chain $drivers {
  set id [driver_id $chain]
  puts $netlist "  wire launch_$id, pin_$id, ideal_pin_$id;"
  puts $netlist "  sky130_fd_sc_hd__dfxtp_1 launch_flop_$id (.CLK(clock), .D(data), .Q(launch_$id));"
  puts -nonewline $netlist [chain_text $chain driver_$id launch_$id pin_$id]
  puts -nonewline $netlist [chain_text $chain ideal_driver_$id ideal_$id ideal_pin_$id]
  puts $netlist "  $bank_master memory_$id (.addr0({7'b0, ideal_pin_$id, pin_$id}));"
}
puts $netlist "endmodule"
close $netlist

# libraries
define_corners {*}[dict keys $corners]
dict for {corner name} $corners {
  read_liberty -corner $corner $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$name.lib
  foreach master [list $bank_master $store_master] {
    read_liberty -corner $corner $libs/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
  }
}
read_verilog $out_dir/sram_pin_slew.v
link_design sram_pin_slew

# constraints
# The launch flops see an ideal clock, and the ideal inputs a 0 ns edge.
create_clock -name clock -period 10 [get_ports clock]
foreach chain $drivers {
  set id [driver_id $chain]
  set_input_transition 0 [get_ports ideal_$id]
  set_load $wire_cap [get_nets -quiet "launch_$id pin_$id ideal_pin_$id driver_${id}_stage* ideal_driver_${id}_stage*"]
}
set_input_transition 0 [get_ports {clock data}]

# pin capacitance and limit
foreach master [list $bank_master $store_master] {
  foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
    if {[get_property $lib_pin name] eq "addr0\[0\]"} {
      puts [format "%s addr0 capacitance %.2f fF" $master [expr {1000 * [get_property $lib_pin capacitance]}]]
    }
  }
}
puts [format "wire %d um of met1, %.2f fF" $wire_length [expr {1000 * $wire_cap}]]

# slew by corner
# report_slews gives rise and fall as early:late; the worst late edge is kept.
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -digits 4 -scenes $corner [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "no slew read at $pin ($corner): $text"
  }
  return [expr {max($rise, $fall)}]
}

# The worst pin of the whole netlist is an address pin, whose limit is read.
proc slew_limit {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $corner -digits 4 -verbose
  set text [sta::redirect_string_end]
  if {![regexp {Pin memory_[a-z0-9_]+/addr0\[[01]\][^\n]*\nmax slew +([0-9.]+)} $text -> limit]} {
    error "no slew limit read at an address pin ($corner): $text"
  }
  return $limit
}

set limit [slew_limit ss]

# driver table
set table [open $out_dir/sram_pin_slew.txt w]
puts $table "# written by scripts/sram_pin_slew.tcl: worst slew (ns) at $bank_master addr0, $wire_length um of met1"
set header [format "%-26s %-11s" driver input]
dict for {corner name} $corners {
  append header [format " %13s" $name]
}
puts $table $header
set best {}
foreach chain $drivers {
  set id [driver_id $chain]
  set kind [expr {[llength $chain] == 1 ? "cell" : "chain"}]
  foreach {input pin} [list "dfxtp_1" memory_$id/addr0\[0\] "ideal edge" memory_$id/addr0\[1\]] {
    set line [format "%-26s %-11s" [driver_name $chain] $input]
    dict for {corner lib_name} $corners {
      set slew [pin_slew $pin $corner]
      append line [format " %13.4f" $slew]
      if {$input eq "dfxtp_1" && (![dict exists $best $kind $corner] || $slew < [lindex [dict get $best $kind $corner] 0])} {
        dict set best $kind $corner [list $slew $chain]
      }
    }
    puts $table $line
  }
}
puts $table "limit $limit ns"
foreach kind {cell chain} {
  dict for {corner entry} [dict get $best $kind] {
    lassign $entry slew chain
    puts $table [format "best %-5s %s %-26s %.4f %s" $kind $corner [driver_name $chain] $slew \
      [expr {$slew <= $limit ? "meets" : "misses"}]]
  }
}

# wire beside the pin at ss
# The same two best drivers with longer wires on their pin net, to show how
# near the pin each must stand.
set lengths {5 10 20 40 80}
puts $table [format "%-26s %s" "ss, wire (um)" [join [lmap length $lengths {format %8d $length}] ""]]
foreach kind {cell chain} {
  set chain [lindex [dict get $best $kind ss] 1]
  set id [driver_id $chain]
  set line [format "%-26s " [driver_name $chain]]
  foreach length $lengths {
    set_load [expr {$length * $met1_cap}] [get_nets pin_$id]
    append line [format "%8.4f" [pin_slew memory_$id/addr0\[0\] ss]]
  }
  set_load $wire_cap [get_nets pin_$id]
  puts $table $line
}
close $table

set table [open $out_dir/sram_pin_slew.txt]
puts [read $table]
close $table
