# Fault for the cell check: one window bank's clock pin hung on the tree net that feeds its
# gate, so the macro runs on the free clock while its gate drives only the pin buffer

read_db $::env(ODB)
set block [ord::get_db_block]
set macro ""
set gate ""
foreach inst [$block getInsts] {
  switch [string map {\\ {}} [$inst getName]] {
    u_window_banks.g_bank[3].u_bank.u_macro { set macro $inst }
    u_window_banks.g_bank[3].u_bank.u_gate.u_icg { set gate $inst }
  }
}
if {$macro eq "" || $gate eq ""} {
  error "no window bank 3 or its gate in $::env(ODB)"
}
set tap [[$gate findITerm CLK] getNet]
set pin [$macro findITerm clk]
$pin disconnect
$pin connect $tap
puts "[$macro getName]/clk moved onto [$tap getName]"
write_db $::env(ODB)
