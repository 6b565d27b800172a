# ECO: repair what the extracted routed block still misses and route the changes

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/6_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
read_spef -corner slow $results/6_route.spef
read_spef -corner fast $results/6_route.spef
report_stage 7_eco_found

# what is left
set setup_slack [expr {min([sta::worst_slack_scene [sta::find_scene slow] max], [sta::worst_slack_scene [sta::find_scene fast] max])}]
set hold_slack [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set found [format "setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $electrical]

if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  set done "nothing to repair"
} else {
  # Only new and resized cells may move, and every net whose pins moved or
  # changed is routed again.
  set before {}
  foreach inst [$block getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      [$iterm getNet] getName
    }]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin

  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach net [lindex $entry 2] {
        dict set touched $net 1
      }
    }
  }
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  file delete $reports/7_eco_drc.rpt
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set violations 0
  if {[file exists $reports/7_eco_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/7_eco_drc.rpt]]
  }
  set done "repaired, $rerouted nets routed again, router violations $violations"
}

write_db $results/7_eco.odb

# report on freshly extracted parasitics, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_eco.spef
read_spef -corner slow $results/7_eco.spef
read_spef -corner fast $results/7_eco.spef
report_stage 7_eco_result
set out [open $reports/7_eco.txt w]
puts $out "found: $found"
puts $out "ECO: $done"
close $out
puts [exec cat $reports/7_eco.txt]
