# Scan chains, stitched by location
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port of a net, traced back through buffers and clock gates.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# flops by clock
set flops {core_clk {} ch_clk {}}
set enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
  lappend enables [list [$inst findITerm SCE] $x $y]
}

# Each chain runs north through the west half of its stripe and back
# south through the east half, so it starts and ends near the scan pins.
proc serpentine {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set north [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [concat $north $south]
}

# stripes
# Chain 0 holds the ch_clk flops, and the core_clk flops are dealt into
# the other chains by x in stripes of equal count.
set chains [list [serpentine [dict get $flops ch_clk]]]
set core_flops [lsort -integer -index 1 [dict get $flops core_clk]]
set count [expr {$scan_chains - $channel_chains}]
for {set chain 0} {$chain < $count} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $count}]
  set last [expr {($chain + 1) * [llength $core_flops] / $count - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}

# stitching
# No chain ends on the first stage of a synchronizer, whose output must
# feed its second stage alone, nor on a flop that drives a port.
set index 0
foreach chain $chains {
  set order [lmap entry $chain {lindex $entry 0}]
  for {set end [expr {[llength $order] - 1}]} {$end > 0} {incr end -1} {
    set inst [lindex $order $end]
    set q [[$inst findITerm Q] getNet]
    if {![regexp {[./]meta[^./]*$} [$inst getName]] && [llength [$q getBTerms]] == 0} {
      break
    }
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # The RTL ties scan_out low. That tie and any buffer behind it go.
  set out [$block findBTerm "scan_out\[$index\]"]
  set tie [$out getNet]
  $out disconnect
  $out connect $net
  while {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] <= 1} {
    set driver ""
    foreach iterm [$tie getITerms] {
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $tie
    set tie "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set tie [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  puts [format "stitch: chain %d, %d flops, %s" $index [llength $order] [clock_port [[[lindex $order 0] findITerm CLK] getNet]]]
  incr index
}

# scan enable tree
# scan_en reaches every flop. Left as one net of some 15,000 pins, it
# makes each timing repair rebuild a huge Steiner tree, so it is split here
# into local groups, each behind a buffer at the centre of its loads, and
# those buffers are grouped once more. Repair then sizes the tree.
proc buffer_groups {loads size master prefix} {
  set block [ord::get_db_block]
  set root [[lindex $loads 0 0] getNet]
  set columns [expr {max(1, round(sqrt(double([llength $loads]) / $size)))}]
  set loads [lsort -integer -index 1 $loads]
  set buffers {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $loads] / $columns}]
    set last [expr {($column + 1) * [llength $loads] / $columns - 1}]
    set group_loads [lsort -integer -index 2 [lrange $loads $first $last]]
    for {set start 0} {$start < [llength $group_loads]} {incr start $size} {
      set group [lrange $group_loads $start [expr {$start + $size - 1}]]
      set index [llength $buffers]
      set net [odb::dbNet_create $block ${prefix}_$index]
      set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
      [$buffer findITerm A] connect $root
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers [list [$buffer findITerm A] $x $y]
    }
  }
  return $buffers
}

set db [ord::get_db]
set buffers [buffer_groups $enables 48 [$db findMaster sky130_fd_sc_hd__buf_8] scan_enable]
buffer_groups $buffers 16 [$db findMaster sky130_fd_sc_hd__buf_16] scan_enable_trunk
