# Fault for the floorplan check: window bank 0 turned from MY to R0 in place

read_db $::env(ODB)
set block [ord::get_db_block]
set bank NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [regexp {\[0\\?\]} [$inst getName]]} {
    set bank $inst
  }
}
if {$bank eq "NULL"} {
  error "no window bank 0 in $::env(ODB)"
}
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus $status
puts "[$bank getName] is now [$bank getOrient]"
write_db $::env(ODB)
