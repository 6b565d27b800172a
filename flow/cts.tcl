# Clock tree: register tree, SRAM clocks, port budgets on the built tree, repair at SS and FF

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/5_place.odb
read_constraints
set block [ord::get_db_block]

# The tree builder would put the SRAM clock gates on the macro tree with the unit
# gates and balance them against the registers behind those. Take each SRAM gate's
# clock pin off for the build and hang it on the finished tree.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  set root [$gate_clock getNet]
  if {[llength [$root getBTerms]] != 1} {
    error "[$gate getName]/CLK is not on a clock port"
  }
  lappend sram_gates $pin $gate $root
  $gate_clock disconnect
}

# tree
set_dont_use $dont_use_cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks

# Every SRAM input needs 50 ps of hold, so the SRAMs are clocked ahead of the
# registers. Each SRAM's gate hangs on a net of the ungated tree, placed beside
# that net's driver so that the long wire does not load the tree, and drives the
# clock pin through a buffer beside it, because an ICGx2 on the pin's 25 fF gives
# about 100 ps of slew. The gate takes the place of release 1.1's buffer at the
# tap: the tree has no net early enough to add its delay to that buffer's for the
# earliest SRAMs. The tap is picked so that the pin keeps its release 1.1 latency
# at both corners, as far as this stage's estimate can tell.
proc ungated_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

source [file join $flow_dir sram_clocks.tcl]

# Latency of each SRAM clock pin in release 1.1 at this stage, slow and fast corner
# (ps, placement parasitics, midway between early and late). The ECO stage trims
# each pin against its routed release 1.1 latency (sram_clocks.tcl).
set sram_clock_latency {
  u_packer.u_buffer_0.u_macro {245.5 140.0}
  u_packer.u_buffer_1.u_macro {220.6 120.7}
  u_window_banks.g_bank[0].u_bank.u_macro {214.8 119.8}
  u_window_banks.g_bank[1].u_bank.u_macro {215.2 120.1}
  u_window_banks.g_bank[2].u_bank.u_macro {179.4 98.2}
  u_window_banks.g_bank[3].u_bank.u_macro {229.4 127.1}
  u_window_banks.g_bank[4].u_bank.u_macro {196.6 106.9}
  u_window_banks.g_bank[5].u_bank.u_macro {196.7 106.9}
  u_window_banks.g_bank[6].u_bank.u_macro {161.5 85.5}
  u_window_banks.g_bank[7].u_bank.u_macro {209.4 112.5}
}
set sram_chain_guess 90
set sram_latency_tolerance 4
set sram_tap_reach 20

# candidate taps: nets of the ungated tree that load no SRAM gate
set taps {}
foreach {pin gate root} $sram_gates {
  foreach net [ungated_nets $root] {
    if {[dict exists $taps $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match clkbuf_sram_* [[$driver getInst] getName]]} continue
    set arrival [clock_arrival $driver]
    if {$arrival ne ""} {
      dict set taps $net [list $driver $arrival]
    }
  }
}

# gates and pin buffers, first on the nearest tap early enough by a guessed chain
# delay, else on the earliest
set db [ord::get_db]
set master [$db findMaster $sram_clock_buffer]
set sram_index 0
set branches {}
foreach {pin gate root} $sram_gates {
  set inst [$pin getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $sram_clock_latency $name]} {
    error "no target latency for $name"
  }
  lassign [dict get $sram_clock_latency $name] target_slow target_fast
  set box [$inst getBBox]
  lassign [$pin getAvgXY] found x y
  set offset [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
  set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? $x - $offset : $x + $offset}]
  incr sram_index

  set nearest ""
  set earliest ""
  dict for {net tap} $taps {
    lassign $tap driver arrival
    set slow [dict get $arrival slow]
    if {$earliest eq "" || $slow < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $slow
    }
    if {$slow > $target_slow - $sram_chain_guess} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    set nearest $earliest
  }

  [$gate findITerm CLK] connect $nearest
  $gate setLocation {*}[[[lindex [dict get $taps $nearest] 0] getInst] getLocation]
  $gate setPlacementStatus PLACED

  set gated_net [$pin getNet]
  set output [odb::dbInst_create $block $master clkbuf_sram_$sram_index]
  $output setLocation $x $y
  $output setPlacementStatus PLACED
  [$output findITerm A] connect $gated_net
  $pin disconnect
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$output findITerm Y] connect $net
  $pin connect $net
  $gated_net setSigType CLOCK
  lappend branches $pin $gate $target_slow $target_fast $x $y
}
global_connect
detailed_placement
estimate_parasitics -placement

# Then move each branch whose pin misses its targets to the tap within reach whose
# arrival best makes up the difference, with the chain delay just measured. Taps
# farther than the present one by more than sram_tap_reach are passed over, because
# the wire would change the chain delay.
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  foreach {pin gate target_slow target_fast x y} $branches {
    set latency [clock_arrival $pin]
    if {$latency eq ""} {
      error "no clock reaches [[$pin getInst] getName]/clk"
    }
    set present [[$gate findITerm CLK] getNet]
    set tap_arrival [lindex [dict get $taps $present] 1]
    set chain_slow [expr {[dict get $latency slow] - [dict get $tap_arrival slow]}]
    set chain_fast [expr {[dict get $latency fast] - [dict get $tap_arrival fast]}]
    set error [expr {max(abs([dict get $latency slow] - $target_slow), abs([dict get $latency fast] - $target_fast))}]
    puts [format "round %d: %s %.1f / %.1f ps against %.1f / %.1f" $round [[$pin getInst] getName] \
      [dict get $latency slow] [dict get $latency fast] $target_slow $target_fast]
    if {$error <= $sram_latency_tolerance} continue

    lassign [$gate getLocation] gate_x gate_y
    set reach [expr {abs($gate_x - $x) + abs($gate_y - $y) + [ord::microns_to_dbu $sram_tap_reach]}]
    set best $present
    set best_error $error
    dict for {net tap} $taps {
      lassign $tap driver arrival
      lassign [[$driver getInst] getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
      set predicted [expr {max(abs([dict get $arrival slow] + $chain_slow - $target_slow),
                               abs([dict get $arrival fast] + $chain_fast - $target_fast))}]
      if {$predicted < $best_error - 1.0} {
        set best $net
        set best_error $predicted
      }
    }
    if {$best ne $present} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $best
      $gate setLocation {*}[[[lindex [dict get $taps $best] 0] getInst] getLocation]
      $gate setPlacementStatus PLACED
      incr moved
    }
  }
  if {$moved == 0} break
  detailed_placement
  estimate_parasitics -placement
}
foreach {pin gate target_slow target_fast x y} $branches {
  set latency [clock_arrival $pin]
  puts [format "SRAM clock %s %.1f / %.1f ps, release 1.1 %.1f / %.1f" [[$pin getInst] getName] \
    [dict get $latency slow] [dict get $latency fast] $target_slow $target_fast]
}

# Port budgets now count from the registers' mean arrival on the tree.
read_constraints
estimate_parasitics -placement
report_stage 6_cts_unrepaired

# repair at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 6_cts
write_db $results/6_cts.odb
