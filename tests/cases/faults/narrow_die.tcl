# Fault for the floorplan check: the die of release 1.3, 165.564 x 105.84 um (1.564:1), around the same core

read_db $::env(ODB)
set block [ord::get_db_block]
$block setDieArea [odb::new_Rect 0 0 [ord::microns_to_dbu 165.564] [ord::microns_to_dbu 105.84]]
write_db $::env(ODB)
