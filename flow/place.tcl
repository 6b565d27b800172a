# Placement: timing-driven global placement, repair and legalization at SS

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/4_scan.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

set tielo [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tiehi [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 [lindex $tielo 0]
repair_tie_fanout -separation 0 [lindex $tiehi 0]

global_placement -timing_driven -routability_driven -density $place_density

# repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# report at SS
estimate_parasitics -placement
set report $reports/5_place.txt
utl::redirectFileBegin $report
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
utl::redirectFileEnd
puts [exec cat $report]

write_db $results/5_place.odb
write_verilog $results/5_place.v
