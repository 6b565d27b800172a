# SLVT share, clock-gated flops and gated SRAM clocks of a database (ODB), against the specification's targets

set odb $::env(ODB)
set slvt_limit 28.0
set gated_floor 90.0
if {![file exists $odb]} {
  error "no database $odb"
}
read_db $odb
set block [ord::get_db_block]

# SLVT share of standard cells, physical-only cells aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no standard cells in $odb"
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE slvt_pct %.2f (%d of %d cells)" $slvt_pct $slvt $cells]

# A flop is gated when its clock pin, followed back through buffers and inverters,
# reaches the output of an integrated clock gate.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return port
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return [list gate [[$driver getInst] getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return [$master getName]
    }
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return open
}

set flops 0
set gated 0
set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    error "flop [$inst getName] ([$master getName]) has no CLK pin"
  }
  incr flops
  if {[lindex [clock_source $clock_pin] 0] eq "gate"} {
    incr gated
  } else {
    lappend ungated [$inst getName]
  }
}
if {$flops == 0} {
  error "no flops in $odb"
}
set gated_pct [expr {100.0 * $gated / $flops}]
puts [format "FIGURE gated_flops_pct %.2f (%d of %d flops)" $gated_pct $gated $flops]
puts "ungated flops: [llength $ungated]"
foreach name [lrange [lsort $ungated] 0 39] {
  puts "  $name"
}

# Only the synchronizers and the reset synchronizers may run on the free clocks. The
# share bar alone would pass a whole register bank moved off its gate.
set free_clock_parents {*.u_request_sync *.u_acknowledge_sync u_core_reset u_apb_reset u_apb_reset_in_core u_core_reset_in_apb}
set stray {}
foreach name $ungated {
  set parent [join [lrange [split $name .] 0 end-1] .]
  set synchronizer 0
  foreach pattern $free_clock_parents {
    if {[string match $pattern $parent]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer} {
    dict lappend stray [lindex [split $name .] 0] $name
  }
}

# Each SRAM clock pin must trace back to the output of its own wrapper's gate, and never
# to a free-running net of the tree.
set macros 0
set macro_gated 0
set macro_free {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  lassign [clock_source [$inst findITerm clk]] kind gate
  set wrapper [join [lrange [split $name .] 0 end-1] .]
  if {$kind eq "gate" && $gate eq "$wrapper.u_gate.u_icg"} {
    incr macro_gated
  } else {
    lappend macro_free "$name ([string trim "$kind $gate"])"
  }
}
puts [format "FIGURE sram_clocks_gated %d of %d" $macro_gated $macros]

set failed 0
if {$macros != 10 || $macro_gated != $macros} {
  puts "FAIL SRAM clock pins behind their own gate: $macro_gated of $macros, first [lindex [lsort $macro_free] 0]"
  set failed 1
}
dict for {unit names} $stray {
  puts "FAIL $unit has [llength $names] flops on a free clock, first [lindex [lsort $names] 0]"
  set failed 1
}
if {$slvt_pct > $slvt_limit} {
  puts [format "FAIL slvt_pct %.2f over %.0f" $slvt_pct $slvt_limit]
  set failed 1
}
if {$gated_pct < $gated_floor} {
  puts [format "FAIL gated_flops_pct %.2f under %.0f" $gated_pct $gated_floor]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS slvt_pct, gated_flops_pct, free-clock flops and gated SRAM clocks"
