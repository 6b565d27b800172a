# Fault for the cell check: the box queue's port register moved from its unit clock gate
# onto the free core clock of the core reset synchronizer

read_db $::env(ODB)
set block [ord::get_db_block]
set synchronizer [$block findInst {u_core_reset.stage1_n$_DFF_P_}]
if {$synchronizer eq "NULL"} {
  error "no core reset synchronizer in $::env(ODB)"
}
set free_clock [[$synchronizer findITerm CLK] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {[string match {u_box_queue.port_entry*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $free_clock
    incr moved
  }
}
if {$moved == 0} {
  error "no port register flops of the box queue in $::env(ODB)"
}
puts "$moved flops moved onto [$free_clock getName]"
write_db $::env(ODB)
