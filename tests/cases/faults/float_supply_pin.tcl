# Fault for the flow check: the VDD pin of the desc_ready register taken off its net

read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst {u_box_queue.desc_ready$_SDFF_PN1_}]
if {$inst eq "NULL"} {
  error "no desc_ready register in $::env(ODB)"
}
set supply [$inst findITerm VDD]
if {$supply eq "NULL" || [$supply getNet] eq "NULL"} {
  error "[$inst getName] has no connected VDD pin in $::env(ODB)"
}
$supply disconnect
puts "[$inst getName]/VDD taken off its net"
write_db $::env(ODB)
