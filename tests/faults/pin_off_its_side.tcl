# deliberate test bug: moves the partition's scan_out[0] pin from the north
# edge to the south edge of the placed database, which check_floorplan must
# report as a miss.
read_db build/dsirx_trio/4_place.odb
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm scan_out\[0\]] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x1 [$box xMin]
set x2 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x1 0 $x2 $height
write_db build/dsirx_trio/4_place.odb
