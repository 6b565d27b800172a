# Fault for the floorplan check: crop_valid moved from the east edge to the north edge

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name crop_valid -layer M5 -location [list $x $y] -force_to_die_boundary
write_db $::env(ODB)
