# Instance boxes of a database by unit, for the layout picture

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
    set group $unit
    if {[regexp {^u_interpolate\.(u_lane[01]|u_gather|u_bin_average)} [$inst getName] -> part]} {
      set group $part
    }
  } else {
    set group other
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
