# Placed block: constraints complete, macros legal, every supply pin on the grid

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(ODB)
read_constraints
set block [ord::get_db_block]
set failures {}

# every endpoint constrained, with scan_en held as sign-off holds it (the flow cuts its paths)
set_case_analysis 0 [get_ports scan_en]
utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
if {[string trim $setup_log] ne ""} {
  puts $setup_log
  lappend failures "check_setup is not clean"
}

# legal placement, macros inside the core, on the grid, apart
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  lappend failures "[llength $floating] supply pins on no net, first [lindex $floating 0]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

puts "[llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $failures] > 0} {
  puts [join $failures \n]
  error "[llength $failures] problems in $::env(ODB)"
}
puts "placed block checks passed"
