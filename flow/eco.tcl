# ECO: repair what the extracted routed block still misses and route the changes

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/6_route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# The SDC comes after the parasitics, as at sign-off, so that each port budget counts
# from the register nearest the extracted mean clock arrival.
read_spef -corner slow $results/6_route.spef
read_spef -corner fast $results/6_route.spef
read_constraints
report_stage 7_eco_found

# SRAM clock pins against their release 1.1 latency, on extracted parasitics
source [file join $flow_dir sram_clocks.tcl]
set sram_trim_tolerance 3

proc sram_clock_error {pin} {
  set latency [clock_arrival $pin]
  lassign [release_latency [$pin getInst]] target_slow target_fast
  return [expr {max(abs([dict get $latency slow] - $target_slow), abs([dict get $latency fast] - $target_fast))}]
}

# Each branch that leaves its pin more than the tolerance off release 1.1 at SS or FF
# takes the pin buffer size that comes nearest (sram_clocks.tcl). The gate is resized
# only where no buffer brings the pin within sram_round_tolerance, because its clock
# input hangs on a net of the register tree, which is then routed again.
proc trim_sram_pins {pins tolerance} {
  global sram_trim_gates sram_round_tolerance
  foreach pin $pins {
    if {[sram_clock_error $pin] <= $tolerance} continue
    lassign [trim_sram_branch $pin {*}[release_latency [$pin getInst]] {}] error trimmed
    if {$trimmed > $sram_round_tolerance} {
      trim_sram_branch $pin {*}[release_latency [$pin getInst]] $sram_trim_gates
    }
  }
}

# latency of every SRAM clock pin against release 1.1, one line a pin, into the
# stage's log and the round list; returns the pins more than the tolerance off
proc report_sram_round {label pins tolerance} {
  global sram_rounds
  set off {}
  foreach pin $pins {
    set latency [clock_arrival $pin]
    lassign [release_latency [$pin getInst]] target_slow target_fast
    set error [sram_clock_error $pin]
    set line [format "SRAM clock %s: %s SS %.1f FF %.1f ps, release 1.1 %.1f / %.1f, %.1f ps off" $label \
      [string map {\\ {}} [[$pin getInst] getName]] [dict get $latency slow] [dict get $latency fast] $target_slow $target_fast $error]
    puts $line
    lappend sram_rounds $line
    if {$error > $tolerance} {
      lappend off $pin
    }
  }
  return $off
}

# Only new and resized cells may move, and every net whose pins moved or changed is
# routed again. route_changes takes the snapshot that snapshot_cells made.
proc snapshot_cells {} {
  global block
  set before {}
  foreach inst [$block getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      [$iterm getNet] getName
    }]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $before
}

proc route_changes {before} {
  global block reports fill_cells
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

  # The router can stop with DRT-1231 on a pin of an untouched net that has lost its
  # access point. Those nets are routed again from scratch, and the router run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1} message]
    set route_log [utl::redirectStringEnd]
    puts $route_log
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt > 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error "detailed route: $message"
    }
    global_route -start_incremental
    foreach {line name} $pins {
      regexp {^(.*)/([^/]+)$} $name -> inst_name term_name
      set iterm [[$block findInst $inst_name] findITerm $term_name]
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "routing [$net getName] again, for the access point of $name"
      incr rerouted
    }
    global_route -end_incremental
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set violations 0
  if {[file exists $reports/7_eco_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/7_eco_drc.rpt]]
  }
  return [list $rerouted $violations]
}

# Extracted parasitics of the present layout, at both corners. Extraction drops the
# router's patches from the database, so it runs on a copy in a session of its own.
proc extract_layout {spef} {
  global flow_dir
  write_db $spef.odb
  if {[catch {exec env ODB=$spef.odb SPEF_OUT=$spef openroad -no_init -exit [file join $flow_dir extract.tcl] >& $spef.log} message]} {
    error "extraction of $spef.odb failed, log $spef.log: $message"
  }
  file delete $spef.odb $spef.log
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_constraints
}

set sram_rounds {}
set sram_trim_rounds 3
set sram_round_tolerance 5
set sram_pins {}
set sram_trims 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    if {[sram_clock_error $pin] > $sram_trim_tolerance} {
      incr sram_trims
    }
  }
}

# what is left
set setup_slack [expr {min([sta::worst_slack_scene [sta::find_scene slow] max], [sta::worst_slack_scene [sta::find_scene fast] max])}]
set hold_slack [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set found [format "setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations, %d SRAM clock pins off release 1.1" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $electrical $sram_trims]

# Sign-off read hold at FF up to 2.4 ps below this stage's figure on the first release
# 1.2 layout, so a hold slack under the repair margin is mended here too.
if {$setup_slack >= 0 && $hold_slack * 1e12 >= $hold_margin && $electrical == 0 && $sram_trims == 0} {
  set done "nothing to repair"
} else {
  set before [snapshot_cells]
  remove_fillers
  global_route -start_incremental
  trim_sram_pins $sram_pins $sram_trim_tolerance

  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  lassign [route_changes $before] rerouted violations
  set done "repaired, $rerouted nets routed again, router violations $violations"

  # Routing a gate's wire again changes its latency, so each pin is measured again on
  # the new extraction and, if still more than sram_round_tolerance off, trimmed once
  # more, for at most sram_trim_rounds rounds in all.
  for {set round 2} {$round <= $sram_trim_rounds} {incr round} {
    extract_layout $results/7_eco_round.spef
    set off [report_sram_round "after round [expr {$round - 1}]" $sram_pins $sram_round_tolerance]
    if {[llength $off] == 0} break
    set before [snapshot_cells]
    remove_fillers
    global_route -start_incremental
    trim_sram_pins $off $sram_trim_tolerance
    lassign [route_changes $before] rerouted violations
    append done ", trim round $round: [llength $off] pins, $rerouted nets routed again, router violations $violations"
  }
  file delete $results/7_eco_round.spef
}

write_db $results/7_eco.odb

# report on freshly extracted parasitics, after the database is written
extract_layout $results/7_eco.spef
report_stage 7_eco_result
report_sram_round final $sram_pins $sram_round_tolerance
set out [open $reports/7_eco.txt w]
puts $out "found: $found"
puts $out "ECO: $done"
puts $out [join $sram_rounds \n]
close $out
puts [exec cat $reports/7_eco.txt]
