# Fault for the floorplan check: the cells of the two lanes mirrored about the core's middle row

read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {[$core yMin] + [$core yMax]}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match "u_interpolate.u_lane\[01\].*" [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [$box xMin] [expr {$middle - [$box yMax]}]
  $inst setPlacementStatus $status
  incr moved
}
if {$moved == 0} {
  error "no lane cells in $::env(ODB)"
}
puts "$moved lane cells mirrored"
write_db $::env(ODB)
