# Derive the outline and the spine position from the synthesized netlist

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_lefs
read_verilog $results/1_synth.v
link_design roia

# Areas by unit. Flat synthesis names only the registers, SRAMs and clock gates
# after their unit, so every other cell joins the unit of the first register
# whose input cone holds it.
set block [ord::get_db_block]
set west_units {u_loader u_box_queue u_stepper u_apb_regs}
set band_units {u_interpolate.u_gather u_window_banks}
set east_units {u_interpolate u_packer}
proc unit_group {name} {
  foreach side {band west east} {
    foreach unit [set ::${side}_units] {
      if {[string first "$unit." $name] == 0} {
        return $side
      }
    }
  }
  return other
}
proc is_sink {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
array set unit_of {}
foreach inst [$block getInsts] {
  if {![is_sink [$inst getMaster]]} {
    continue
  }
  set side [unit_group [$inst getName]]
  set unit_of([$inst getName]) $side
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || [info exists unit_of([$driver getName])] || [is_sink [$driver getMaster]]} {
        continue
      }
      set unit_of([$driver getName]) $side
      lappend pending $driver
    }
  }
}
array set area {west 0.0 band 0.0 east 0.0 other 0.0 macro 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set side macro
  } elseif {[info exists unit_of([$inst getName])]} {
    set side $unit_of([$inst getName])
  } else {
    set side other
  }
  set area($side) [expr {$area($side) + $cell_area}]
}
set cell_area [expr {$area(west) + $area(band) + $area(east) + $area(other)}]

# Die at the target aspect with the area frozen at RTL freeze. The width is on the
# 0.108 um grid of two sites and the height on a 0.006 um grid, so that the block can
# stand on the site grid with every pin on its track in each orientation (a height off
# that grid leaves MX and R180 without such an origin). Of the sizes within the area's
# tolerance, the one nearest the aspect is taken, in nanometres to keep the sums exact.
set area_nm2 [expr {round($die_area_frozen * 1e6)}]
set tolerance_nm2 [expr {round($die_area_tolerance * 1e6)}]
set ideal_units [expr {round(sqrt($die_area_frozen * $target_aspect) / 0.108)}]
set die_nm {}
for {set units [expr {$ideal_units - 20}]} {$units <= $ideal_units + 20} {incr units} {
  set width_nm [expr {108 * $units}]
  set height_units [expr {round(double($area_nm2) / $width_nm / 6)}]
  foreach height_nm [list [expr {6 * ($height_units - 1)}] [expr {6 * $height_units}] [expr {6 * ($height_units + 1)}]] {
    if {abs($width_nm * $height_nm - $area_nm2) > $tolerance_nm2} {
      continue
    }
    set error [expr {abs(double($width_nm) / $height_nm - $target_aspect)}]
    if {$die_nm eq "" || $error < [lindex $die_nm 2]} {
      set die_nm [list $width_nm $height_nm $error]
    }
  }
}
if {$die_nm eq ""} {
  error "no die on the grids within $die_area_tolerance um2 of $die_area_frozen um2"
}
set die_width [expr {[lindex $die_nm 0] / 1000.0}]
set die_height [expr {[lindex $die_nm 1] / 1000.0}]

# The core starts at the margin and is a multiple of 2.16 um high, the common pitch of
# the rows (0.27) and of the M4 tracks that the SRAM pins sit on (0.048), so the north
# margin takes what that grid leaves.
set height [expr {floor(($die_height - $core_margin) / 2.16 + 1e-6) * 2.16}]
set width [expr {$die_width - 2 * $core_margin}]

# spine west of centre, so that west and east logic get the same density
set bank [[ord::get_db] findMaster fakeram7_256x32]
set buffer [[ord::get_db] findMaster fakeram_256x64]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set buffer_area [expr {2 * [ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set spine_width [expr {4 * $bank_width + 2 * $pin_channel}]
set free_outside [expr {($width - $spine_width) * $height - $buffer_area}]
set west_share [expr {($area(west) + $area(other)) / ($area(west) + $area(other) + $area(east))}]
set spine_offset [expr {round($free_outside * $west_share / $height / 0.108) * 0.108}]
set band_height [expr {$height - 2 * $bank_height}]
set band_free [expr {$band_height * $spine_width + 4 * $pin_channel * $bank_height}]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
set report [open $reports/outline.txt w]
puts $report [format "standard cells  %9.1f um2 (west %.1f, band %.1f, east %.1f, top %.1f)" \
  $cell_area $area(west) $area(band) $area(east) $area(other)]
puts $report [format "macros          %9.1f um2" $area(macro)]
puts $report [format "die             %9.3f x %.3f um, %.1f um2, aspect %.3f" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts $report [format "core            %9.3f x %.3f um, %.1f um2" $width $height [expr {$width * $height}]]
puts $report [format "utilization     %9.2f %%" [expr {100 * ($cell_area + $area(macro)) / ($width * $height)}]]
puts $report [format "core margins    %9.3f west, %.3f east, %.3f south, %.3f north" $core_margin \
  [expr {$die_width - $x1}] $core_margin [expr {$die_height - $y1}]]
puts $report [format "west share      %9.1f %% of the logic outside the band" [expr {100 * $west_share}]]
puts $report [format "spine           %9.3f um from the west core edge, %.3f um wide" $spine_offset $spine_width]
puts $report [format "band            %9.3f um high, gather at %.0f %% of band and channels" \
  $band_height [expr {100 * $area(band) / $band_free}]]
close $report
puts [exec cat $reports/outline.txt]

set outline_file [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "$flow_dir/outline.tcl"}]
set out [open $outline_file w]
puts $out "# Generated by flow/derive_outline.tcl from the synthesized netlist; fixed at RTL freeze"
puts $out [format "# cells %.1f um2, macros %.1f um2, west share %.3f" $cell_area $area(macro) $west_share]
puts $out [format "set die_area {0 0 %.3f %.3f}" $die_width $die_height]
puts $out [format "set core_area {%.3f %.3f %.3f %.3f}" $x0 $y0 $x1 $y1]
puts $out [format "set spine_x %.3f" [expr {$x0 + $spine_offset}]]
close $out
