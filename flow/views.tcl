# Hand-off views of the final block: abstract LEF and a Liberty timing model of one corner
# (PVT from the environment). Each corner is written in a session of its own, because with
# several corners loaded the fast model gets the slow clock-to-output.

set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set views $::env(VIEWS)
set pvt $::env(PVT)
file mkdir $views

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${pvt}_nldm_2*.lib*]
    if {[llength $files] == 0} {
      error "no $pvt Liberty for $group $vt"
    }
    read_liberty [lindex [lsort $files] 0]
  }
}
foreach master {fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $results/final.odb
read_sdc $::env(SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The model must not carry the SDC's clock driver into every arc.
set_drive 0 [get_ports {core_clk apb_clk}]

read_spef $results/final.spef
write_timing_model -library_name roia_$pvt $views/roia_$pvt.lib

if {$pvt eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/roia.lef
  write_verilog $views/roia.v
  file copy -force $results/final.gds $views/roia.gds
  file copy -force $results/final.spef $views/roia.spef
  write_sdc -no_timestamp $views/roia.sdc
}
