# Global-route parasitic estimate against the extraction of the bounded route
source flow/settings.tcl

# settings
# RC_STEP=extraction reads the routed database and its SPEFs and writes
# the table, RC_STEP=estimate estimates the global-routed database with
# RC_SCRIPT and compares.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set step [setting RC_STEP estimate]
set grt_db [setting RC_GRT_DB $build/5_1_grt.odb]
set routed_db [setting RC_ROUTED_DB $build/5_route.odb]
set spef_prefix [setting RC_SPEF_PREFIX $build/5_route]
set rc_script [setting RC_SCRIPT flow/layer_rc.tcl]
set estimator [setting RC_ESTIMATE global_routing]
set table [setting RC_TABLE $build/reports/rc_extracted.txt]
set tolerance [setting RC_TOLERANCE 0.05]
set wns_tolerance [setting RC_WNS_TOLERANCE 0.15]
set sample_step [setting RC_SAMPLE_STEP 200]
set layers {li1 met1 met2 met3 met4 met5}
if {$step ni {extraction estimate}} {
  error "rc correlation: RC_STEP must be extraction or estimate, not $step"
}
if {$estimator ni {global_routing placement}} {
  error "rc correlation: RC_ESTIMATE must be global_routing or placement, not $estimator"
}

# design and parasitics
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
if {$step eq "extraction"} {
  read_db $routed_db
} else {
  read_db $grt_db
  if {![grt::have_routes]} {
    error "rc correlation: $grt_db holds no global routes"
  }
  source $rc_script
}
set ::clock_tree_built 1
read_sdc $sdc
if {$step eq "extraction"} {
  foreach corner $corners {
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
} else {
  estimate_parasitics -$estimator
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist and placement
# Diodes are left out on both sides: the routing stage adds a round of them
# after its first detailed route, and their legalization may shift a few
# neighbours. Every other instance must have the same master in both
# databases, and at most RC_MOVED_LIMIT of them may stand elsewhere.
# Supply nets are left out too.
set diode_master sky130_fd_sc_hd__diode_2
set moved_limit [setting RC_MOVED_LIMIT 0.01]
set listing {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $diode_master} {
    continue
  }
  lappend listing [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set listing [lsort -index 0 $listing]
set connections {}
foreach net [$block getNets] {
  # Supplies carry no estimated wire, and the routing stage's global_connect
  # joins pins to them that the global-route database does not list.
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $diode_master} {
      continue
    }
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lappend connections [list [$net getName] {*}[lsort $pins]]
}
set connections [lsort -index 0 $connections]

# wire length by layer
# The routers' report goes to a file, one line for each net and router.
suppress_message GRT 237
suppress_message GRT 240
set length_report [file dirname $table]/rc_length_$step.csv
grt::create_wl_report_file $length_report 1
set nets {}
sta::redirect_file_begin [file dirname $table]/rc_length_$step.log
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend nets $net
  grt::report_net_wire_length $net [expr {$step eq "estimate"}] [expr {$step eq "extraction"}] 1 $length_report
}
sta::redirect_file_end
set lengths [dict create]
set report [open $length_report]
gets $report
while {[gets $report line] >= 0} {
  if {![regexp {^(grt|drt): (\S+) (\S+) (\d+) (\d+) (.*)$} $line -> tool name total pins vias by_layer]} {
    error "rc correlation: cannot read \"$line\" in $length_report"
  }
  if {[llength $by_layer] != [llength $layers]} {
    error "rc correlation: $length_report has [llength $by_layer] layer columns, expected [llength $layers]"
  }
  dict set lengths [string map {\\ {}} $name] [list $total $vias {*}$by_layer]
}
close $report

# wire capacitance of every net in fF, and its half-perimeter in um
set scenes [dict create]
foreach corner $corners {
  dict set scenes $corner [sta::find_scene $corner]
}
set net_data [dict create]
foreach net $nets {
  set name [string map {\\ {}} [$net getName]]
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL" || $sta_net eq {}} {
    error "rc correlation: net $name not found by the timer"
  }
  set caps {}
  foreach corner $corners {
    lappend caps [expr {[$sta_net wire_capacitance [dict get $scenes $corner] max] * 1e15}]
  }
  set box [$net getTermBBox]
  set half_perimeter [expr {(([$box xMax] - [$box xMin]) + ([$box yMax] - [$box yMin])) / double($dbu)}]
  set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : [lrepeat [expr {[llength $layers] + 2}] 0]}]
  dict set net_data $name [list {*}$caps $half_perimeter {*}$length]
}

# timing
set timing [dict create]
foreach corner $corners {
  dict set timing $corner [list [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min]]
}

# sampled nets
# Every sample_step-th net by name with a driver and a load, and the nets
# of the worst setup path at the slow corner. Each sink gets its wire delay
# and slew, the worse of rise and fall, in ps.
proc sink_timing {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq {}} {
    error "rc correlation: sink $pin_name not found"
  }
  set vertex [lindex [$pin vertices] 0]
  set result {}
  foreach corner $::corners {
    set scene [dict get $::scenes $corner]
    set delay 0.0
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        set delay [expr {max($delay, [$edge arc_delay $arc $scene max])}]
      }
    }
    $edges finish
    set slew [expr {max([$vertex slew_scenes_string rise [list $scene] max 0 6],
      [$vertex slew_scenes_string fall [list $scene] max 0 6])}]
    lappend result [expr {$delay * 1e12}] [expr {$slew * 1e3}]
  }
  return $result
}

if {$step eq "extraction"} {
  set sample {}
  set index 0
  foreach name [lsort [dict keys $net_data]] {
    set sta_net [sta::find_net $name]
    if {[llength [get_pins -quiet -of_objects $sta_net -filter "direction == input"]] == 0 ||
        [llength [get_pins -quiet -of_objects $sta_net -filter "direction == output"]] == 0} {
      continue
    }
    if {$index % $sample_step == 0} {
      lappend sample $name
    }
    incr index
  }
  set path [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1] 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set name [get_full_name [get_nets -of_objects $pin]]
      if {$name ni $sample} {
        lappend sample $name
      }
    }
  }
  set sinks {}
  foreach name $sample {
    foreach pin [get_pins -of_objects [sta::find_net $name] -filter "direction == input"] {
      # diodes of the antenna stages are not in the global route's database
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $diode_master} {
        continue
      }
      lappend sinks [list $name [get_full_name $pin] {*}[sink_timing [get_full_name $pin]]]
    }
  }

  set out [open $table w]
  puts $out [list source $routed_db ${spef_prefix}_slow.spef ${spef_prefix}_fast.spef]
  dict for {corner values} $timing {
    puts $out [list timing $corner {*}$values]
  }
  dict for {name values} $net_data {
    puts $out [list net $name {*}$values]
  }
  foreach sink $sinks {
    puts $out [list sink {*}$sink]
  }
  close $out
  set out [open $table.netlist w]
  puts $out [list $listing $connections]
  close $out
  puts [format "rc extraction: %d nets, %d sampled nets with %d sinks written to %s" \
    [dict size $net_data] [llength $sample] [llength $sinks] $table]
  exit 0
}

# comparison
set out [open [file dirname $table]/rc_estimated.txt w]
puts $out [list source $grt_db $rc_script $estimator]
dict for {name values} $net_data {
  puts $out [list net $name {*}$values]
}
close $out

set in [open $table]
set extracted [dict create]
set extracted_timing [dict create]
set extracted_sinks {}
while {[gets $in line] >= 0} {
  switch [lindex $line 0] {
    source {
      if {[lrange $line 1 end] ne [list $routed_db ${spef_prefix}_slow.spef ${spef_prefix}_fast.spef]} {
        error "rc correlation: $table was made from [lrange $line 1 end], run RC_STEP=extraction again"
      }
    }
    timing { dict set extracted_timing [lindex $line 1] [lrange $line 2 end] }
    net { dict set extracted [lindex $line 1] [lrange $line 2 end] }
    sink { lappend extracted_sinks [lrange $line 1 end] }
    default { error "rc correlation: cannot read \"$line\" in $table" }
  }
}
close $in
set in [open $table.netlist]
lassign [read $in] routed_listing routed_connections
close $in
if {$routed_connections ne $connections} {
  set differences 0
  foreach a $routed_connections b $connections {
    if {$a ne $b} {
      incr differences
      if {$differences <= 5} {
        puts "rc correlation: routed [lrange $a 0 6] against global [lrange $b 0 6]"
      }
    }
  }
  error "rc correlation: the nets of $grt_db and $routed_db differ in $differences of [llength $connections], diodes aside"
}
if {[llength $routed_listing] != [llength $listing]} {
  error "rc correlation: $routed_db has [llength $routed_listing] instances and $grt_db [llength $listing], diodes aside"
}
set moved 0
foreach a $routed_listing b $listing {
  if {[lrange $a 0 1] ne [lrange $b 0 1]} {
    error "rc correlation: instance $a of $routed_db against $b of $grt_db"
  }
  if {$a ne $b} {
    incr moved
  }
}
if {$moved > $moved_limit * [llength $listing]} {
  error "rc correlation: $moved of [llength $listing] instances stand elsewhere in $grt_db and $routed_db, more than [expr {100 * $moved_limit}]%"
}
puts [format "rc: %s and %s hold the same %d instances, %d of them moved, and the same %d nets, diodes aside" \
  $grt_db $routed_db [llength $listing] $moved [llength $connections]]
if {[lsort [dict keys $extracted]] ne [lsort [dict keys $net_data]]} {
  error "rc correlation: the table and $grt_db list different nets"
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}
proc median {values} {
  return [percentile $values 0.5]
}

# least squares fit of capacitance to length by layer and via count
proc fit {rows columns} {
  set n [llength $columns]
  for {set i 0} {$i < $n} {incr i} {
    for {set j 0} {$j <= $n} {incr j} {
      set a($i,$j) 0.0
    }
  }
  foreach row $rows {
    set y [lindex $row 0]
    set x [lrange $row 1 end]
    for {set i 0} {$i < $n} {incr i} {
      set xi [lindex $x [lindex $columns $i]]
      for {set j 0} {$j < $n} {incr j} {
        set a($i,$j) [expr {$a($i,$j) + $xi * [lindex $x [lindex $columns $j]]}]
      }
      set a($i,$n) [expr {$a($i,$n) + $xi * $y}]
    }
  }
  for {set k 0} {$k < $n} {incr k} {
    set pivot $k
    for {set i $k} {$i < $n} {incr i} {
      if {abs($a($i,$k)) > abs($a($pivot,$k))} {
        set pivot $i
      }
    }
    for {set j 0} {$j <= $n} {incr j} {
      lassign [list $a($k,$j) $a($pivot,$j)] a($pivot,$j) a($k,$j)
    }
    for {set i [expr {$k + 1}]} {$i < $n} {incr i} {
      set factor [expr {$a($i,$k) / $a($k,$k)}]
      for {set j $k} {$j <= $n} {incr j} {
        set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}]
      }
    }
  }
  set result [lrepeat $n 0.0]
  for {set i [expr {$n - 1}]} {$i >= 0} {incr i -1} {
    set sum $a($i,$n)
    for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
      set sum [expr {$sum - $a($i,$j) * [lindex $result $j]}]
    }
    lset result $i [expr {$sum / $a($i,$i)}]
  }
  return $result
}

# length by layer
# Columns of a net's values: capacitance at each corner, half-perimeter,
# total length, vias, then length on li1 to met5.
set first_layer [expr {[llength $corners] + 3}]
set global_total [lrepeat [llength $layers] 0.0]
set routed_total [lrepeat [llength $layers] 0.0]
set global_vias 0
set routed_vias 0
dict for {name values} $net_data {
  set routed [dict get $extracted $name]
  incr global_vias [lindex $values $first_layer-1]
  incr routed_vias [lindex $routed $first_layer-1]
  for {set i 0} {$i < [llength $layers]} {incr i} {
    lset global_total $i [expr {[lindex $global_total $i] + [lindex $values $first_layer+$i]}]
    lset routed_total $i [expr {[lindex $routed_total $i] + [lindex $routed $first_layer+$i]}]
  }
}
puts "rc: wire length by layer in mm, global route / detailed route"
for {set i 0} {$i < [llength $layers]} {incr i} {
  set global [expr {[lindex $global_total $i] / 1000.0}]
  set routed [expr {[lindex $routed_total $i] / 1000.0}]
  puts [format "rc:   %-5s %10.1f %10.1f  %s" [lindex $layers $i] $global $routed \
    [expr {$global > 0 ? [format "%.3f" [expr {$routed / $global}]] : "-"}]]
}
puts [format "rc:   vias  %10d %10d" $global_vias $routed_vias]

# capacitance per micron by layer
# Fitted over all nets of 2 um or more of detailed-route wire: the
# extraction on the detailed route's lengths and vias, and both the
# extraction and the estimate on the global route's lengths. Where the
# estimate is calibrated the last two agree.
set fit_layers {}
for {set i 0} {$i < [llength $layers]} {incr i} {
  if {[lindex $routed_total $i] > 0.01 * [tcl::mathop::+ {*}$routed_total] &&
      [lindex $global_total $i] > 0.01 * [tcl::mathop::+ {*}$global_total]} {
    lappend fit_layers $i
  }
}
set layer_columns [lmap i $fit_layers {expr {$i + 1}}]
foreach corner $corners column [lsearch -all $corners *] {
  set estimate_rows {}
  set extraction_rows {}
  set routed_rows {}
  dict for {name values} $net_data {
    set routed [dict get $extracted $name]
    if {[lindex $routed $first_layer-2] >= 2.0} {
      lappend estimate_rows [list [lindex $values $column] {*}[lrange $values $first_layer-1 end]]
      lappend extraction_rows [list [lindex $routed $column] {*}[lrange $values $first_layer-1 end]]
      lappend routed_rows [list [lindex $routed $column] {*}[lrange $routed $first_layer-1 end]]
    }
  }
  set per_routed [fit $routed_rows [concat $layer_columns 0]]
  set per_global [fit $extraction_rows $layer_columns]
  set estimate_per_global [fit $estimate_rows $layer_columns]
  puts [format "rc: %s capacitance by layer in fF/um over %d nets, extraction per um of detailed route (%.3f fF per via)\
    / extraction per um of global route / estimate per um of global route:" $corner [llength $routed_rows] \
    [lindex $per_routed end]]
  foreach i $fit_layers routed [lrange $per_routed 0 end-1] global $per_global estimate $estimate_per_global {
    puts [format "rc:   %-5s %.4f %.4f %.4f  %.3f" [lindex $layers $i] $routed $global $estimate \
      [expr {$estimate / $global}]]
  }

  # The same fits in ratios, every row divided by the net's extracted
  # capacitance, weigh each net of 10 fF or more alike where the fits above
  # are led by the longest nets.
  set estimate_rows {}
  set extraction_rows {}
  dict for {name values} $net_data {
    set extraction [lindex [dict get $extracted $name] $column]
    if {$extraction >= 10.0} {
      set scaled [lmap length [lrange $values $first_layer-1 end] {expr {$length / $extraction}}]
      lappend estimate_rows [list [expr {[lindex $values $column] / $extraction}] {*}$scaled]
      lappend extraction_rows [list 1.0 {*}$scaled]
    }
  }
  set line "rc: $corner capacitance factor by layer from fits in ratios over [llength $extraction_rows] nets\
    of 10 fF or more, extraction / estimate:"
  foreach i $fit_layers global [fit $extraction_rows $layer_columns] estimate [fit $estimate_rows $layer_columns] {
    append line [format " %s %.3f" [lindex $layers $i] [expr {$global / $estimate}]]
  }
  puts $line
}

# nets by size
# Classes by the extracted wire capacitance at the first corner.
puts "rc: nets by extracted capacitance at [lindex $corners 0]: nets, estimate / extraction by corner,\
  detailed / global route length, detailed route and global route length / half-perimeter"
foreach {low high label} {0 10 "under 10 fF" 10 50 "10 to 50 fF" 50 200 "50 to 200 fF" 200 1e9 "200 fF or more"} {
  set count 0
  set sums [lrepeat [expr {2 * [llength $corners]}] 0.0]
  set routed_length 0.0
  set global_length 0.0
  set half_perimeters 0.0
  dict for {name values} $net_data {
    set routed [dict get $extracted $name]
    if {[lindex $routed 0] < $low || [lindex $routed 0] >= $high} {
      continue
    }
    incr count
    foreach column [lsearch -all $corners *] {
      lset sums [expr {2 * $column}] [expr {[lindex $sums [expr {2 * $column}]] + [lindex $values $column]}]
      lset sums [expr {2 * $column + 1}] [expr {[lindex $sums [expr {2 * $column + 1}]] + [lindex $routed $column]}]
    }
    set routed_length [expr {$routed_length + [lindex $routed $first_layer-2]}]
    set global_length [expr {$global_length + [lindex $values $first_layer-2]}]
    set half_perimeters [expr {$half_perimeters + [lindex $values [llength $corners]]}]
  }
  set line [format "rc:   %-14s %6d nets," $label $count]
  foreach {estimate_sum extraction_sum} $sums {
    append line [format " %.3f" [expr {$estimate_sum / $extraction_sum}]]
  }
  append line [format ", %.3f, %.3f %.3f" [expr {$routed_length / $global_length}] \
    [expr {$routed_length / $half_perimeters}] [expr {$global_length / $half_perimeters}]]
  puts $line
}

# topology of the sampled nets
set sampled [lsort -unique [lmap sink $extracted_sinks {lindex $sink 0}]]
set global_ratios {}
set routed_ratios {}
foreach name $sampled {
  set values [dict get $net_data $name]
  set half_perimeter [lindex $values [llength $corners]]
  if {$half_perimeter >= 20.0} {
    lappend global_ratios [expr {[lindex $values $first_layer-2] / $half_perimeter}]
    lappend routed_ratios [expr {[lindex [dict get $extracted $name] $first_layer-2] / $half_perimeter}]
  }
}
puts [format "rc: sampled nets of 20 um half-perimeter or more (%d): global length / half-perimeter median %.3f (10%% %.3f, 90%% %.3f), routed length / half-perimeter median %.3f (10%% %.3f, 90%% %.3f)" \
  [llength $global_ratios] [median $global_ratios] [percentile $global_ratios 0.1] [percentile $global_ratios 0.9] \
  [median $routed_ratios] [percentile $routed_ratios 0.1] [percentile $routed_ratios 0.9]]

# capacitance, delay and slack by corner
set failures {}
foreach corner $corners column [lsearch -all $corners *] {
  set estimate_sum 0.0
  set extraction_sum 0.0
  set all_ratios {}
  set large_ratios {}
  dict for {name values} $net_data {
    set estimate [lindex $values $column]
    set extraction [lindex [dict get $extracted $name] $column]
    set estimate_sum [expr {$estimate_sum + $estimate}]
    set extraction_sum [expr {$extraction_sum + $extraction}]
    if {$extraction >= 1.0} {
      lappend all_ratios [expr {$estimate / $extraction}]
    }
    if {$extraction >= 10.0} {
      lappend large_ratios [expr {$estimate / $extraction}]
    }
  }
  set total_ratio [expr {$estimate_sum / $extraction_sum}]
  puts [format "rc: %s total wire capacitance: estimate %.1f pF, extraction %.1f pF, ratio %.3f" \
    $corner [expr {$estimate_sum / 1000}] [expr {$extraction_sum / 1000}] $total_ratio]
  puts [format "rc: %s per-net ratio, nets of 1 fF or more (%d): median %.3f, 10%% %.3f, 90%% %.3f" \
    $corner [llength $all_ratios] [median $all_ratios] [percentile $all_ratios 0.1] [percentile $all_ratios 0.9]]
  set large_median [median $large_ratios]
  puts [format "rc: %s per-net ratio, nets of 10 fF or more (%d): median %.3f, 10%% %.3f, 90%% %.3f" \
    $corner [llength $large_ratios] $large_median [percentile $large_ratios 0.1] [percentile $large_ratios 0.9]]

  set delay_ratios {}
  set slew_ratios {}
  set estimate_delay 0.0
  set extraction_delay 0.0
  foreach sink $extracted_sinks {
    lassign $sink name pin
    set routed [lrange $sink [expr {2 + 2 * $column}] [expr {3 + 2 * $column}]]
    set estimated [lrange [sink_timing $pin] [expr {2 * $column}] [expr {1 + 2 * $column}]]
    set estimate_delay [expr {$estimate_delay + [lindex $estimated 0]}]
    set extraction_delay [expr {$extraction_delay + [lindex $routed 0]}]
    if {[lindex $routed 0] >= 1.0} {
      lappend delay_ratios [expr {[lindex $estimated 0] / [lindex $routed 0]}]
    }
    lappend slew_ratios [expr {[lindex $estimated 1] / [lindex $routed 1]}]
  }
  puts [format "rc: %s sampled sinks (%d): wire delay %.1f ps estimated, %.1f ps extracted; per-sink ratio of wire delays of 1 ps or more (%d) median %.3f, 10%% %.3f, 90%% %.3f; sink slew ratio median %.3f, 10%% %.3f, 90%% %.3f" \
    $corner [llength $extracted_sinks] $estimate_delay $extraction_delay [llength $delay_ratios] \
    [median $delay_ratios] [percentile $delay_ratios 0.1] [percentile $delay_ratios 0.9] \
    [median $slew_ratios] [percentile $slew_ratios 0.1] [percentile $slew_ratios 0.9]]

  lassign [dict get $timing $corner] estimate_wns estimate_tns estimate_hold
  lassign [dict get $extracted_timing $corner] extraction_wns extraction_tns extraction_hold
  puts [format "rc: %s setup: estimate WNS %.3f ns TNS %.2f ns, extraction WNS %.3f ns TNS %.2f ns" \
    $corner $estimate_wns $estimate_tns $extraction_wns $extraction_tns]
  puts [format "rc: %s hold: estimate worst slack %.3f ns, extraction %.3f ns" $corner $estimate_hold $extraction_hold]

  if {abs($total_ratio - 1.0) > $tolerance} {
    lappend failures [format "%s total wire capacitance ratio %.3f" $corner $total_ratio]
  }
  if {abs($large_median - 1.0) > $tolerance} {
    lappend failures [format "%s median ratio of nets of 10 fF or more %.3f" $corner $large_median]
  }
  if {abs($estimate_wns - $extraction_wns) > $wns_tolerance} {
    lappend failures [format "%s WNS %.3f ns against %.3f ns" $corner $estimate_wns $extraction_wns]
  }
}

if {[llength $failures] > 0} {
  puts "rc: FAIL with $rc_script, $estimator estimate (capacitance tolerance $tolerance, WNS tolerance $wns_tolerance ns): [join $failures {; }]"
  exit 1
}
puts "rc: PASS with $rc_script, $estimator estimate (capacitance tolerance $tolerance, WNS tolerance $wns_tolerance ns)"
