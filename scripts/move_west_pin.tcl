# Copy of PLACED_DB with its first west pin one met3 track north, into
# BROKEN_DB, as a bad input for the floorplan check
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pitch [[[ord::get_db_tech] findLayer met3] getPitch]

set bterm [$block findBTerm {in_data[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [expr {[$box yMin] + $pitch}] [$box xMax] [expr {[$box yMax] + $pitch}]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$shape
puts [format "moved %s north by %.2f um to y %.3f um" [$bterm getName] \
  [expr {$pitch / $dbu}] [expr {([lindex $shape 1] + [lindex $shape 3]) / 2.0 / $dbu}]]

write_db $::env(BROKEN_DB)
