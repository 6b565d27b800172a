# Scan: swap every flop for its scan twin, place, stitch eight chains by location

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/3_pdn.odb
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]

# Clock domains, as the timer sees them through the clock gates. Take them before
# the swap: the timer does not trace the clock network again after it.
set flop_clocks {}
foreach clock {core_clk apb_clk} {
  dict set flop_clocks $clock {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[string match DFFHQN* [get_property $cell ref_name]]} {
      dict lappend flop_clocks $clock [[sta::sta_to_db_inst $cell] getName]
    }
  }
}

# ORFS scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as the SDFH of the
# same drive and Vt under its own name. SE goes to scan_en, SI waits for stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops [lmap inst [$block getInsts] {
  if {![regexp {^DFFHQNx\d+_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} continue
  set inst
}]
foreach inst $flops {
  regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
global_connect

set leftover [lmap inst [$block getInsts] {
  if {![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {[llength $leftover] > 0} {
  error "[llength $leftover] registers without a scan twin, first [lindex $leftover 0]"
}
puts "swapped [llength $flops] flops"

# locations for the chain order
global_placement -density $place_density

# clock domains of the flops by name
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
foreach clock {core_clk apb_clk} {
  set domain($clock) [lmap name [dict get $flop_clocks $clock] {dict get $scan_flops $name}]
}
if {[llength $domain(core_clk)] + [llength $domain(apb_clk)] != [dict size $scan_flops]} {
  error "of [dict size $scan_flops] scan flops, [llength $domain(core_clk)] are on core_clk and [llength $domain(apb_clk)] on apb_clk"
}

# Serpentine over horizontal bands of about 5 um, cut into equal chains.
proc chain_order {flops count} {
  set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set bands [expr {max(2 * $count, int(ceil(($y_max - $y_min) / double([ord::microns_to_dbu 5.0]))))}]
  set band_height [expr {max(1.0, ($y_max - $y_min + 1) / double($bands))}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - $y_min) / $band_height)}]
    if {$band % 2 == 1} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set chains {}
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $ordered $first $last]
  }
  return $chains
}
set chains [concat [chain_order $domain(core_clk) 7] [chain_order $domain(apb_clk) 1]]

# A chain must not end on a synchronizer's first stage, whose output would then
# reach scan_out straight from a metastable flop.
proc first_stage {inst} {
  regexp {(^|\.)stage1(_n)?($|\$|\[|_reg)} [$inst getName]
}
set stage_count 0
foreach inst [dict values $scan_flops] {
  incr stage_count [first_stage $inst]
}

# stitch
set out [open $results/4_scan_chains.txt w]
set report [open $reports/4_scan.txt w]
puts $report "swapped [llength $flops] flops, $stage_count synchronizer first stages"
for {set index 0} {$index < 8} {incr index} {
  set chain [lindex $chains $index]
  set clock [expr {$index < 7 ? "core_clk" : "apb_clk"}]
  for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
    if {![first_stage [lindex $chain $position]]} {
      break
    }
  }
  if {$position < 0} {
    error "chain $index holds only synchronizer first stages"
  }
  set tail [lindex $chain $position]
  set chain [concat [lreplace $chain $position $position] [list $tail]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set link 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[incr link]"]
      $output connect $net
    }
  }

  # the RTL ties scan_out low until now
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie [$scan_out getNet]
  if {$tie ne "NULL"} {
    $scan_out disconnect
    set loads [lmap iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] == 0 && [llength [$tie getBTerms]] == 0} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
  $scan_out connect $net

  puts $out "chain $index $clock [llength $chain]"
  foreach inst $chain {
    puts $out "  [$inst getName]"
  }
  puts $report [format "chain %d %-8s %5d flops, first %s, last %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $out
close $report
puts [exec cat $reports/4_scan.txt]

write_db $results/4_scan.odb
