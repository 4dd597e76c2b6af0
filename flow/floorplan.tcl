# Floorplan
source flow/settings.tcl

read_db $build/1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# Utilization counts the scan-inserted cells and the macros over the core
# less the part of the keep-out that lies in it. With width r*H, margin m
# and keep-out side k*H, that area is (r*H - 2m)(H - 2m) - (k*H - m)^2.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set r $aspect_ratio
set k $keepout_fraction
set m $core_margin
set target [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {$r - $k * $k}]
set b [expr {-2.0 * $m * ($r + 1.0 - $k)}]
set c [expr {3.0 * $m * $m - $target}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# The height is a whole number of rows and the width a whole number of sites.
set row_height 2.72
set site_width 0.46
set height [expr {ceil($height / $row_height) * $row_height}]
puts [format "floorplan: the utilization rule gives a height of %.2f um" $height]
if {[info exists outline_height]} {
  set height $outline_height
}
set width [expr {round($r * $height / $site_width) * $site_width}]

# revision
# Revision B gives up the east 3% of revision A's width, rounded down to
# whole sites. Its macros stand where revision A's width puts them and its
# pins come from revision A's pin table, so only the east edge moves.
set revision a
if {[info exists ::env(FLOW_REVISION)]} {
  set revision $::env(FLOW_REVISION)
}
switch $revision {
  a {set die_width $width}
  b {set die_width [expr {floor((1.0 - $east_reserve) * round($width / $site_width)) * $site_width}]}
  default {error "floorplan: unknown revision $revision"}
}
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$height - $m}]]
source $platform/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set keepout [expr {$k * $height}]
set core_free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) \
  - ($keepout - $core_x0) * ($core_y1 - $height + $keepout)}]
puts [format "floorplan: revision %s, cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, keep-out %.2f um" \
  $revision $cell_area $macro_area $die_width $height $keepout]
puts [format "floorplan: utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_free}]]

# keep-out
# The monitor's square holds no cells, macros, wires or straps.
set keepout_x0 0
set keepout_y0 [expr {round(($height - $keepout) * $dbu)}]
set keepout_x1 [expr {round($keepout * $dbu)}]
set keepout_y1 [expr {round($height * $dbu)}]
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
  }
}

# Rows whose cells or upper rail come within a spacing of the keep-out start
# east of it. pdngen cuts a rail there, which would leave such a row unfed.
set rail_spacing [[[ord::get_db_tech] findLayer met1] getSpacing]
set rail_reach [expr {round($rail_width * $dbu / 2) + $rail_spacing}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $rail_reach <= $keepout_y0} {
    continue
  }
  set site [$row getSite]
  set pitch [$site getWidth]
  set sites [expr {($keepout_x1 - [$box xMin] + $pitch - 1) / $pitch}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {[$box xMin] + $sites * $pitch}] [$box yMin] \
    $orient HORIZONTAL [expr {([$box xMax] - [$box xMin]) / $pitch - $sites}] $pitch
}

# macros
# Banks stand in a north row (R0) and a south row (MX), so that the port-0
# pins of every bank face the central band. The syndrome stores use both
# ports and stand in the band toward the west, with logic on every side.
# Macro tops sit 0.8 um above a multiple of 6.9 um, the offset that let
# such rows route, and x is on the site grid.
proc snap {value pitch offset direction} {
  expr {$offset + $pitch * [tcl::mathfunc::$direction [expr {($value - $offset) / $pitch}]]}
}

set db [ord::get_db]
set banks {}
set stores {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $bank_master {lappend banks [$inst getName]} \
    $store_master {lappend stores [$inst getName]}
}
set banks [lsort -dictionary $banks]
set stores [lsort -dictionary $stores]
set bank_width [expr {[[$db findMaster $bank_master] getWidth] / double($dbu)}]
set bank_height [expr {[[$db findMaster $bank_master] getHeight] / double($dbu)}]
set store_width [expr {[[$db findMaster $store_master] getWidth] / double($dbu)}]
set store_height [expr {[[$db findMaster $store_master] getHeight] / double($dbu)}]
set east_limit [expr {(1.0 - $east_reserve) * $width}]

set top [snap [expr {$core_y0 + $macro_setback + $bank_height}] $macro_row_pitch $macro_row_offset ceil]
set south_y [expr {$top - $bank_height}]
set x [snap [expr {$core_x0 + $macro_setback}] $site_width $core_x0 ceil]
foreach name [lrange $banks 0 2] {
  place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  set south_end [expr {$x + $bank_width}]
  set x [snap [expr {$south_end + $macro_spacing}] $site_width $core_x0 ceil]
}

set top [snap [expr {$core_y1 - $macro_setback}] $macro_row_pitch $macro_row_offset floor]
set north_y [expr {$top - $bank_height}]
set x [snap [expr {$keepout + $macro_spacing}] $site_width $core_x0 ceil]
foreach name [lrange $banks 3 5] {
  place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  set north_end [expr {$x + $bank_width}]
  set x [snap [expr {$north_end + $macro_spacing}] $site_width $core_x0 ceil]
}

set band_y0 [expr {$south_y + $bank_height}]
set band_y1 $north_y
set top [snap [expr {($band_y0 + $band_y1 + $store_height) / 2}] $macro_row_pitch $macro_row_offset round]
set store_y [expr {$top - $store_height}]
set store_span [expr {$core_x1 + $width - $die_width - $core_x0}]
set x [snap [expr {$core_x0 + $store_offset * $store_span}] $site_width $core_x0 ceil]
foreach name $stores {
  place_macro -macro_name $name -location [list $x $store_y] -orientation R0 -exact
  set x [snap [expr {$x + $store_width + $store_spacing}] $site_width $core_x0 ceil]
}

if {$south_end > $east_limit || $north_end > $east_limit} {
  error "floorplan: a bank row ends east of [format %.1f $east_limit] um"
}

# channel mouths
# The placer would fill the channels between banks with logic, which
# then blocks their mouths for the wires to the band.
create_blockage -soft -region [list $keepout $north_y [expr {$keepout + $macro_spacing}] [expr {$north_y + $bank_height}]]
foreach row [list [lrange $banks 0 2] [lrange $banks 3 5]] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    create_blockage -soft -region [list \
      [expr {[$west_box xMax] / double($dbu)}] [expr {[$west_box yMin] / double($dbu)}] \
      [expr {[$east_box xMin] / double($dbu)}] [expr {[$east_box yMax] / double($dbu)}]]
  }
}

# syndrome stores
# The stores stand in the band with logic all round them, and a store is
# closed to wires on met1 to met4. The placer packed row engine logic into
# the channel between them and against their edges, and global routing then
# overflowed over the stores (run R13). The channel and a ring round each
# store are kept free of logic as routing room.
set stores_west [[$block findInst [lindex $stores 0]] getBBox]
set stores_east [[$block findInst [lindex $stores end]] getBBox]
create_blockage -soft -region [list \
  [expr {[$stores_west xMax] / double($dbu)}] [expr {[$stores_west yMin] / double($dbu)}] \
  [expr {[$stores_east xMin] / double($dbu)}] [expr {[$stores_east yMax] / double($dbu)}]]
foreach name $stores {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  create_blockage -soft -region [list [expr {$x0 - $store_halo}] [expr {$y0 - $store_halo}] [expr {$x1 + $store_halo}] $y0]
  create_blockage -soft -region [list [expr {$x0 - $store_halo}] $y1 [expr {$x1 + $store_halo}] [expr {$y1 + $store_halo}]]
  create_blockage -soft -region [list [expr {$x0 - $store_halo}] $y0 $x0 $y1]
  create_blockage -soft -region [list $x1 $y0 [expr {$x1 + $store_halo}] $y1]
}

# pins
# Channel input on the west and host DMA output on the east, both level
# with the band. Status on the north and clocks, resets and scan on the
# south, in the open stretch east of each bank row and clear of the east
# strip that revision B gives up.
set sides {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    in_* {dict lappend sides west $name}
    out_* {dict lappend sides east $name}
    stat_* {dict lappend sides north $name}
    default {dict lappend sides south $name}
  }
}
if {$revision eq "a"} {
  set band [format "%.2f-%.2f" [expr {$band_y0 + $pin_clearance}] [expr {$band_y1 - $pin_clearance}]]
  set_io_pin_constraint -region left:$band -group -order -pin_names [lsort -dictionary [dict get $sides west]]
  set_io_pin_constraint -region right:$band -group -order -pin_names [lsort -dictionary [dict get $sides east]]
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary [dict get $sides north]] \
    -region [format "top:%.2f-%.2f" [expr {$north_end + $pin_clearance}] [expr {$east_limit - $pin_clearance}]]
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary [dict get $sides south]] \
    -region [format "bottom:%.2f-%.2f" [expr {$south_end + $pin_clearance}] [expr {$east_limit - $pin_clearance}]]
  place_pins -hor_layers met3 -ver_layers met2
}

# Revision B copies every pin shape from revision A's pin table, which gives
# each shape's centre on its edge. East pins keep their y on the new edge.
if {$revision eq "b"} {
  set die [$block getDieArea]
  set placed 0
  set table [open doc/pins-a.csv]
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
      continue
    }
    lassign [split $line ,] name edge layer_name x y shape_width shape_height
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]]} {
      error "floorplan: pin $name of the table is missing or already placed"
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set across [expr {round($shape_width * $dbu)}]
    set along [expr {round($shape_height * $dbu)}]
    if {$edge in {north south}} {
      lassign [list $along $across] across along
    }
    switch $edge {
      west {set box [list [$die xMin] [expr {$y - $along / 2}] [expr {[$die xMin] + $across}] [expr {$y + $along / 2}]]}
      east {set box [list [expr {[$die xMax] - $across}] [expr {$y - $along / 2}] [$die xMax] [expr {$y + $along / 2}]]}
      south {set box [list [expr {$x - $along / 2}] [$die yMin] [expr {$x + $along / 2}] [expr {[$die yMin] + $across}]]}
      north {set box [list [expr {$x - $along / 2}] [expr {[$die yMax] - $across}] [expr {$x + $along / 2}] [$die yMax]]}
      default {error "floorplan: pin $name has no edge $edge"}
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] {*}$box
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $table
  set signals [llength [concat {*}[dict values $sides]]]
  if {$placed != $signals} {
    error "floorplan: $placed pins in the table, $signals in the design"
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 2 -halo_width_y 2

write_db $build/2_floorplan.odb
