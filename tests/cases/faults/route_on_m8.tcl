# Fault for the floorplan check: a 20 um segment of the crop_valid net on M8

read_db $::env(ODB)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M8]
set net [$block findNet crop_valid]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "crop_valid has no routed wire in $::env(ODB)"
}
set core [$block getCoreArea]
set x [expr {[$core xMin] + [$core dx] / 2}]
set y [expr {[$core yMin] + [$core dy] / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [ord::microns_to_dbu 20]}] $y
$encoder end
write_db $::env(ODB)
