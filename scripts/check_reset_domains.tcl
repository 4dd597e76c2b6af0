# Reset domain check: every register is reset asynchronously only from the reset pin of its own clock

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# libraries and netlist
set liberty [env_or LIBERTY $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
set views [env_or VIEWS build/views]
set netlist [env_or NETLIST build/flow/1_synth.v]

# OpenROAD links into its database, so it needs the LEF views that plain OpenSTA does without.
if {[info commands read_lef] ne ""} {
  set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
  read_lef $pdk_ref/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $pdk_ref/lef/sky130_fd_sc_hd.lef
  foreach lef [lsort [glob -nocomplain $views/*.lef]] {
    read_lef $lef
  }
}
read_liberty $liberty
set macro_libs [lsort [glob -nocomplain $views/*.lib]]
foreach lib $macro_libs {
  read_liberty $lib
}
if {[llength $macro_libs] == 0} {
  puts "note: no macro views in $views, the SRAMs are black boxes"
}
if {![file readable $netlist]} {
  puts "RESET DOMAINS FAIL: netlist $netlist not found"
  exit 1
}
read_verilog $netlist
link_design shrew_gcd

create_clock -name core_clk -period 12.0 [get_ports core_clk]
create_clock -name ch_clk -period 20.0 [get_ports ch_clk]

# registers by domain
set own_reset [dict create core_clk core_rst_n ch_clk ch_rst_n]
set domain_of [dict create]
foreach clock [dict keys $own_reset] {
  set count 0
  foreach register [all_registers -clock $clock -cells] {
    dict lappend domain_of [get_full_name $register] $clock
    incr count
  }
  set registers($clock) $count
}

# reset pins in the fanin of every asynchronous pin
set unchecked 0
set offending [dict create]
foreach clock [dict keys $own_reset] {
  set reset_registers($clock) {}
  set own_reached($clock) {}
}
set async_pins [all_registers -async_pins]
foreach pin $async_pins {
  set register [get_full_name [get_cells -of_objects $pin]]
  set clocks {}
  if {[dict exists $domain_of $register]} {
    set clocks [dict get $domain_of $register]
  }
  if {[llength $clocks] != 1} {
    puts "UNCHECKED $register: clocked by [expr {[llength $clocks] ? [join $clocks {, }] : {no clock}}]"
    incr unchecked
    continue
  }
  set clock [lindex $clocks 0]
  set own [dict get $own_reset $clock]
  if {[lsearch -exact $reset_registers($clock) $register] < 0} {
    lappend reset_registers($clock) $register
  }
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    set name [get_full_name $start]
    if {$name eq $own && [lsearch -exact $own_reached($clock) $register] < 0} {
      lappend own_reached($clock) $register
    } elseif {$name ne $own && [lsearch -exact [dict values $own_reset] $name] >= 0} {
      dict lappend offending $register "[get_property $pin lib_pin_name] from $name"
    }
  }
}
dict for {register reasons} $offending {
  puts "OFFENDER $register ([dict get $domain_of $register]): [join [lsort -unique $reasons] {, }]"
}

# summary
# A domain whose own reset pin reaches none of its registers means that the fanin search found nothing.
set empty 0
foreach clock [dict keys $own_reset] {
  puts "$clock: $registers($clock) registers, [llength $reset_registers($clock)] with an asynchronous reset or set checked,\
    [llength $own_reached($clock)] reached from [dict get $own_reset $clock]"
  if {$registers($clock) == 0 || [llength $reset_registers($clock)] == 0 || [llength $own_reached($clock)] == 0} {
    set empty 1
  }
}
puts "[dict size $offending] registers reset from the other domain's reset pin, $unchecked without a single clock"
if {[dict size $offending] > 0 || $unchecked > 0 || $empty} {
  puts "RESET DOMAINS FAIL"
  exit 1
}
puts "RESET DOMAINS PASS"
exit 0
