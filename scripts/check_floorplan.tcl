# Floorplan check of the placed block against the committed settings and outline

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/outline.tcl
read_db $::env(ODB)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc um {value} {
  ord::dbu_to_microns $value
}

# outline: utilization of the synthesized cells and macros in the core, aspect of the die
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set synth_area 0.0
set netlist [open $::env(SYNTH)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\w+)\s+\S+\s*\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "unknown cell $cell in $::env(SYNTH)"
    }
    set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $netlist
set utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($utilization - 100 * $target_utilization) > 1.0} {
  fail [format "utilization %.2f %% at the floorplan, not %.0f +-1" $utilization [expr {100 * $target_utilization}]]
}
if {abs($aspect - $target_aspect) > 0.02} {
  fail [format "die aspect %.3f (%.3f x %.3f um), not %.2f +-0.02" $aspect [um [$die dx]] [um [$die dy]] $target_aspect]
}
if {[lmap value $die_area {ord::microns_to_dbu $value}] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  fail "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] is not the committed outline $die_area"
}
if {[lmap value $core_area {ord::microns_to_dbu $value}] ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
  fail "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] is not the committed outline $core_area"
}

# pins by edge
set sides {feat_* west desc_* west crop_* east apb_* south core_clk south apb_clk south
  core_rst_n south apb_rst_n south scan_* south}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set edge none
  if {[$box yMax] == [$die yMax]} {set edge north}
  if {[$box yMin] == [$die yMin]} {set edge south}
  if {[$box xMin] == [$die xMin]} {set edge west}
  if {[$box xMax] == [$die xMax]} {set edge east}
  set planned ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  if {$edge eq "north"} {
    fail "pin $name on the north edge"
  } elseif {$edge ne $planned} {
    fail "pin $name on the $edge edge, planned $planned"
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        fail "pin $name on $layer"
      }
    }
  }
}

# pins against the committed pin table: edge, layer and shape of every signal pin
set table [file normalize [file join [file dirname [info script]] .. constraints roia_pins.txt]]
set rows {}
set in [open $table]
while {[gets $in line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  if {[llength $line] != 7} {
    error "$table: not a pin row: $line"
  }
  dict set rows [lindex $line 0] [format "%s %s %.3f %.3f %.3f %.3f" {*}[lrange $line 1 end]]
}
close $in
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      lappend boxes $pin_box
    }
  }
  if {![dict exists $rows $name]} {
    fail "pin $name has no row in the pin table"
    continue
  }
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes, the pin table one"
    continue
  }
  set pin_box [lindex $boxes 0]
  set edge none
  if {[$pin_box yMax] == [$die yMax]} {set edge north}
  if {[$pin_box yMin] == [$die yMin]} {set edge south}
  if {[$pin_box xMin] == [$die xMin]} {set edge west}
  if {[$pin_box xMax] == [$die xMax]} {set edge east}
  set found [format "%s %s %.3f %.3f %.3f %.3f" $edge [[$pin_box getTechLayer] getName] \
    [expr {[um [expr {[$pin_box xMin] + [$pin_box xMax]}]] / 2}] [expr {[um [expr {[$pin_box yMin] + [$pin_box yMax]}]] / 2}] \
    [um [$pin_box getDX]] [um [$pin_box getDY]]]
  if {$found ne [dict get $rows $name]} {
    fail "pin $name is at \"$found\", the pin table says \"[dict get $rows $name]\""
  }
  dict unset rows $name
  incr placed_pins
}
dict for {name row} $rows {
  fail "pin table row $name has no pin"
}

# macros: banks by index in the spine, batch buffers in the east corners
set halo_dbu [ord::microns_to_dbu $macro_halo]
set columns {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set box [$inst getBBox]
  if {$master eq "fakeram7_256x32"} {
    regexp {^u_window_banks\..*\[(\d+)\\?\]} $name -> index
    set column [expr {$index % 4}]
    set planned [expr {$column % 2 == 0 ? "MY" : "R0"}]
    set flush [expr {$index < 4 ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    dict set columns $index $box
  } elseif {$master eq "fakeram_256x64"} {
    set planned R0
    set flush [expr {[$box xMax] == [$core xMax] && ([$box yMax] == [$core yMax] || [$box yMin] == [$core yMin])}]
  } else {
    continue
  }
  if {[$inst getOrient] ne $planned} {
    fail "$name is [$inst getOrient], planned $planned"
  }
  if {!$flush} {
    fail "$name is not flush with its core edge"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu || [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
    fail "$name has no $macro_halo um halo"
  }
  foreach cell [$block getInsts] {
    set cell_box [$cell getBBox]
    if {![[$cell getMaster] isBlock]
        && min([$box xMax] + $halo_dbu, [$cell_box xMax]) > max([$box xMin] - $halo_dbu, [$cell_box xMin])
        && min([$box yMax] + $halo_dbu, [$cell_box yMax]) > max([$box yMin] - $halo_dbu, [$cell_box yMin])} {
      fail "[$cell getName] lies in the keep-out of $name"
      break
    }
  }
}
if {[dict size $columns] != 8} {
  fail "[dict size $columns] window banks, not 8"
} else {
  foreach row {0 4} {
    lassign [lmap index [list $row [expr {$row + 1}] [expr {$row + 2}] [expr {$row + 3}]] {dict get $columns $index}] first second third fourth
    foreach {west east} [list $first $second $third $fourth] {
      if {[um [expr {[$east xMin] - [$west xMax]}]] < 14.0} {
        fail "pin channel in bank row $row narrower than 14 um"
      }
    }
    if {[$second xMax] != [$third xMin]} {
      fail "bank pairs in row $row do not stand back to back"
    }
  }
  if {[$core xMin] + [$core xMax] < [[dict get $columns 0] xMin] + [[dict get $columns 3] xMax]} {
    fail "the bank spine is east of centre"
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  incr soft [$blockage isSoft]
}
if {$soft < 4} {
  fail "$soft soft blockages, one a pin channel expected"
}

# scan chains from scan_in to scan_out, through buffers, one clock each
foreach clock {core_clk apb_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set domain([[sta::sta_to_db_inst $cell] getName]) $clock
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [string match SDFH* [[$inst getMaster] getName]]
}
set chained 0
set chains 0
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set clocks {}
  set length 0
  set last ""
  while {$net ne "NULL" && [$scan_out getNet] ne $net} {
    set next "NULL"
    set frontier [list $net]
    while {[llength $frontier] > 0 && $next eq "NULL"} {
      set frontier [lassign $frontier current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
          set next $inst
          break
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend frontier [$output getNet]
            }
          }
        }
      }
      if {$next eq "NULL" && [$scan_out getNet] in $frontier} {
        break
      }
    }
    if {$next eq "NULL"} {
      set net [expr {[$scan_out getNet] in $frontier ? [$scan_out getNet] : "NULL"}]
      break
    }
    incr length
    set last $next
    set flop_clock [expr {[info exists domain([$next getName])] ? $domain([$next getName]) : "none"}]
    if {$flop_clock ni $clocks} {
      lappend clocks $flop_clock
    }
    set net [[$next findITerm QN] getNet]
    if {$length > $scan_flops} {
      break
    }
  }
  set planned [expr {$index < 7 ? "core_clk" : "apb_clk"}]
  if {$net eq "NULL" || $length == 0 || $length > $scan_flops} {
    fail "scan_in\[$index\] does not reach scan_out\[$index\]"
    continue
  }
  incr chains
  incr chained $length
  if {$clocks ne [list $planned]} {
    fail "chain $index runs on $clocks, planned $planned"
  }
  if {[regexp {(^|\.)stage1(_n)?($|\$|\[|_reg)} [$last getName]]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts [format "chain %d: %d flops on %s" $index $length $clocks]
}
if {$chains != 8} {
  fail "$chains scan chains, not 8"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops on a chain"
}

# lanes: lane 1 in the north half, lane 0 in the south half
set core_middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
foreach lane {0 1} {
  set count 0
  set sum 0.0
  foreach inst [$block getInsts] {
    if {[string match "u_interpolate.u_lane${lane}.*" [$inst getName]]} {
      set box [$inst getBBox]
      set sum [expr {$sum + ([um [$box yMin]] + [um [$box yMax]]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no cells of lane $lane"
    set lane_y($lane) $core_middle
  } else {
    set lane_y($lane) [expr {$sum / $count}]
  }
}
if {$lane_y(1) <= $core_middle || $lane_y(0) >= $core_middle} {
  fail [format "lane 1 centres at y = %.1f um and lane 0 at %.1f um, planned north and south of %.1f um" \
    $lane_y(1) $lane_y(0) $core_middle]
}

# signal layers
set tech [$db getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$top_level > [[$tech findLayer M7] getRoutingLevel] || [[$tech findLayer $min_routing_layer] getRoutingLevel] < 1} {
  fail "signal routing layers $min_routing_layer to $max_routing_layer leave M1 to M7"
}
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "the database routes signals up to level [$block getMaxRoutingLayer]"
}

# signal wires and vias above the top routing layer, M8 and M9 being the grid's
set decoder [odb::dbWireDecoder]
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_POINT $odb::dbWireDecoder_RECT]
set routed_nets 0
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        lappend layers [[$decoder getTechVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        lappend layers [[$decoder getVia] getTopLayer]
      } elseif {$op in $path_ops} {
        lappend layers [$decoder getLayer]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechVia] ne "NULL"} {
        lappend layers [[$box getTechVia] getTopLayer]
      } elseif {[$box getBlockVia] ne "NULL"} {
        lappend layers [[$box getBlockVia] getTopLayer]
      } else {
        lappend layers [$box getTechLayer]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    if {[$layer getRoutingLevel] > $top_level} {
      dict lappend high_nets [$layer getName] [$net getName]
    }
  }
}
dict for {layer names} $high_nets {
  fail "$layer carries signal wires of [llength $names] nets, first [lindex $names 0]"
}

puts [format "utilization %.2f %%, die aspect %.3f, %d pins on their pin table rows, %d scan flops on %d chains, %d routed signal nets" \
  $utilization $aspect $placed_pins $scan_flops $chains $routed_nets]
if {[llength $failures] > 0} {
  puts [join $failures \n]
  error "floorplan check failed: [llength $failures] problems"
}
puts "floorplan check passed"
