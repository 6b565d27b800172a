# Outline, signal pins by edge, supply pins and placement grid of the final block (ODB)

set odb $::env(ODB)
if {![file exists $odb]} {
  error "no database $odb"
}
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "die does not start at the origin"
}
puts "OUTLINE die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]\
 core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# signal pins: edge, layer and centre along the edge, from the block's origin
set pins {}
set failures {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend failures "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    lappend failures "$name is on no edge"
    continue
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> port bit]} {
    set bit [expr {$bit}]
  } else {
    set port $name
    set bit ""
  }
  dict lappend pins [list $edge $layer $port] [list $bit $along]
  puts "PIN $name [string tolower [$bterm getIoType]] $edge $layer [um $along]"
}
if {[llength $failures] > 0} {
  error "[llength $failures] pins not understood, first [lindex $failures 0]"
}
if {[dict size $pins] == 0} {
  error "no signal pins in $odb"
}

# Ports by edge in order along it. A port's bits split where they lie more than
# 1 um apart, so that each line is one run of pins.
proc bit_ranges {indices} {
  set ranges {}
  set sorted [lsort -integer -decreasing $indices]
  set high [lindex $sorted 0]
  set low $high
  foreach index [lrange $sorted 1 end] {
    if {$index == $low - 1} {
      set low $index
      continue
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    set high $index
    set low $index
  }
  lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
  return [join $ranges ,]
}
set gap [ord::microns_to_dbu 1.0]
set runs {}
dict for {key bits} $pins {
  lassign $key edge layer port
  set bits [lsort -integer -index 1 $bits]
  set run [list [lindex $bits 0]]
  foreach entry [lrange $bits 1 end] {
    if {[lindex $entry 1] - [lindex $run end 1] > $gap} {
      lappend runs [list $edge $layer $port $run]
      set run {}
    }
    lappend run $entry
  }
  lappend runs [list $edge $layer $port $run]
}
foreach entry [lsort -command {apply {{a b} {
  set order {west 0 east 1 south 2 north 3}
  set by_edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
  if {$by_edge != 0} {
    return $by_edge
  }
  expr {[lindex $a 3 0 1] - [lindex $b 3 0 1]}
}}} $runs] {
  lassign $entry edge layer port run
  set indices [lmap bit $run {lindex $bit 0}]
  set name [expr {[lindex $indices 0] eq "" ? $port : "$port\[[bit_ranges $indices]\]"}]
  set steps [lsort -unique -integer [lmap a [lrange $run 0 end-1] b [lrange $run 1 end] {
    expr {[lindex $b 1] - [lindex $a 1]}
  }]]
  if {[llength $steps] == 0} {
    set pitch -
  } elseif {[llength $steps] == 1} {
    set pitch [um [lindex $steps 0]]
  } else {
    set pitch "[um [lindex $steps 0]]-[um [lindex $steps end]]"
  }
  puts [format "PORT %-5s %-3s %-30s %4d pins %8s to %8s um, pitch %s" $edge $layer $name \
    [llength $run] [um [lindex $run 0 1]] [um [lindex $run end 1]] $pitch]
}

# supply pins, with their x span once mirrored (MY, R180)
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    error "no $net_name pins"
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts "SUPPLY $net_name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]\
 mirrored x [um [expr {[$die xMax] - [$box xMax]}]] [um [expr {[$die xMax] - [$box xMin]}]]"
      }
    }
  }
}

# what each routing layer holds inside the outline
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set used([$layer getName]) {}
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set used([[$box getTechLayer] getName]) supply 1
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        dict set used([[$decoder getLayer] getName]) signal 1
      } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        dict set used([[[$decoder getTechVia] getTopLayer] getName]) signal 1
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        dict set used([[[$decoder getVia] getTopLayer] getName]) signal 1
      }
    }
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set name [$layer getName]
    puts [format "LAYER %-4s %-10s %s" $name [string tolower [$layer getDirection]] \
      [expr {[dict size $used($name)] ? [join [lsort [dict keys $used($name)]] ", "] : "empty"}]]
  }
}

# Placement grid of each orientation: origin steps that keep the block on the
# site grid and put every signal pin on its layer's routing track, with the
# platform's tracks counted from the top's origin.
set site [lindex [lmap row [$block getRows] {$row getSite}] 0]
set site_width [$site getWidth]
set row_height [$site getHeight]
set width [$die xMax]
set height [$die yMax]
foreach grid [$block getTrackGrids] {
  set name [[$grid getTechLayer] getName]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] > 1} {
    set track_x($name) [list [expr {[lindex $xs 0] % ([lindex $xs 1] - [lindex $xs 0])}] [expr {[lindex $xs 1] - [lindex $xs 0]}]]
  }
  if {[llength $ys] > 1} {
    set track_y($name) [list [expr {[lindex $ys 0] % ([lindex $ys 1] - [lindex $ys 0])}] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
  }
}
proc on_track {position offset pitch} {
  expr {($position - $offset) % $pitch == 0}
}
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
foreach orient {R0 MX MY R180} {
  set steps {}
  foreach axis {x y} {
    set step [expr {$axis eq "x" ? $site_width : $row_height}]
    set extent [expr {$axis eq "x" ? $width : $height}]
    set mirrored [expr {($axis eq "x" && $orient in {MY R180}) || ($axis eq "y" && $orient in {MX R180})}]
    set period $step
    set needs {}
    dict for {key bits} $pins {
      lassign $key edge layer
      if {($axis eq "x") != ($edge in {south north})} {
        continue
      }
      set tracks [expr {$axis eq "x" ? $track_x($layer) : $track_y($layer)}]
      lassign $tracks offset pitch
      set period [expr {$period * $pitch / [gcd $period $pitch]}]
      foreach entry $bits {
        set along [lindex $entry 1]
        lappend needs [list [expr {$mirrored ? $extent - $along : $along}] $offset $pitch]
      }
    }
    set found ""
    for {set origin 0} {$origin < $period} {incr origin $step} {
      set fits 1
      foreach need $needs {
        lassign $need along offset pitch
        if {![on_track [expr {$origin + $along}] $offset $pitch]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set found $origin
        break
      }
    }
    lappend steps [expr {$found eq "" ? "none" : "[um $found] + n * [um $period]"}]
  }
  puts "GRID $orient x [lindex $steps 0], y [lindex $steps 1]"
}
