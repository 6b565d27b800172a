# Fault for the cell check: every fifth RVT and LVT cell swapped for its SLVT twin

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set count 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)[RL]$} $name -> stem] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr count] % 5 == 0 && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(ODB)
