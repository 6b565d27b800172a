# Clock tree: register tree, SRAM clocks, port budgets on the built tree, repair at SS and FF

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/5_place.odb
read_constraints
set block [ord::get_db_block]

# The tree builder would put the SRAMs on the macro tree with the clock gates and
# balance them against the registers behind those gates. Take their clock pins
# off for the build and hang them on the finished tree.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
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
# registers. Each hangs on the nearest net of the ungated tree that leads the
# registers' mean arrival by at least sram_clock_lead, through two buffers: one
# beside that net's driver, so that the long wire does not load the tree, and
# one beside the clock pin, whose 25 fF would otherwise slow the edge. Their read
# paths gain what their write paths lose.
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

# feeds first, while the tree's timing holds
set sram_feeds {}
foreach {iterm root} $sram_clocks {
  set clock [[lindex [$root getBTerms] 0] getName]
  set latest [expr {[mean_clock_arrival $clock slow] - $sram_clock_lead}]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach net [ungated_nets $root] {
    set driver ""
    set block_load 0
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      } elseif {[[[$net_iterm getInst] getMaster] isBlock]} {
        set block_load 1
      }
    }
    if {$driver eq "" || $block_load} continue
    if {[get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise] > $latest} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_driver [$driver getInst]
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no net of the $clock tree arrives before $latest ps"
  }
  lappend sram_feeds $iterm $nearest $nearest_driver
  puts [format "%s on %s, %.1f um" [[$iterm getInst] getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
}

# buffers
set db [ord::get_db]
set master [$db findMaster $sram_clock_buffer]
set sram_index 0
foreach {iterm feed driver} $sram_feeds {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  set offset [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
  set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? $x - $offset : $x + $offset}]
  incr sram_index
  set net $feed
  foreach stage {0 1} location [list [$driver getLocation] [list $x $y]] {
    set buffer [odb::dbInst_create $block $master clkbuf_sram_${sram_index}_$stage]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_sram_${sram_index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}
global_connect
detailed_placement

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
