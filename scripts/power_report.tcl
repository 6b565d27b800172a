# Standard-cell power at SS and SRAM Liberty power of one run's activity; settings ODB, SPEF, VCD, RUN, SDC, PLATFORM_DIR, THREADS, OUT

set platform_dir $::env(PLATFORM_DIR)
set run $::env(RUN)
set out $::env(OUT)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# SS libraries of the three flavours; the SRAMs have only their typical view
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "expected one $group ${vt}VT SS Liberty file, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach master {fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

read_db $::env(ODB)

# OpenSTA only warns about an SDC object that matches nothing, so stop there.
utl::redirectStringBegin
set failed [catch {read_sdc $::env(SDC)} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed || [regexp {STA-\d+\][^\n]*not found} $log]} {
  error "reading $::env(SDC) failed: $message"
}

# parasitics
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# activity, named by cell pin
read_vcd -scope roia_tb/dut $::env(VCD)
utl::redirectStringBegin
report_activity_annotation
set log [utl::redirectStringEnd]
set annotated 0
set pins 0
foreach {line kind number} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $log] {
  incr pins $number
  if {$kind eq "vcd"} {
    set annotated $number
  }
}
if {$pins == 0} {
  error "no pins in the activity annotation report"
}
puts [format "POWER annotated %s %.2f %% (%d of %d pins)" $run [expr {100.0 * $annotated / $pins}] $annotated $pins]

# design totals in mW; standard cells are the total without the macros
set scene [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
foreach group $groups values [lmap {internal switching leakage total} [sta::design_power $scene] {
  list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]
}] {
  dict set design $group $values
}
lassign [dict get $design total] total_internal total_switching total_leakage total
lassign [dict get $design macro] macro_internal macro_switching macro_leakage macro
puts [format "POWER design %s total_mw %.4f macro_mw %.4f" $run $total $macro]
puts [format "POWER cells %s %.4f leakage_mw %.4f" $run [expr {$total - $macro}] [expr {$total_leakage - $macro_leakage}]]
foreach group {sequential combinational clock} {
  lassign [dict get $design $group] internal switching leakage sum
  puts [format "POWER group %s %-13s internal %.4f switching %.4f leakage %.4f total %.4f mW" \
    $run $group $internal $switching $leakage $sum]
}

# Each instance, with its unit (the first part of a kept name), its kind and its Vt
# flavour. A flop counts as clocked when its clock pin toggles in the window, and a
# clock buffer is one on a free-running clock.
proc cell_kind {master} {
  switch -glob -- $master {
    fakeram* { return macro }
    ICG* { return clock_gate }
    SDF* - DFF* - DHL* - DLL* { return flop }
    BUF* - INV* - HB* - CKINV* { return buffer }
    TAPCELL* - FILLER* - DECAP* { return physical }
    default { return logic }
  }
}
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tunit\tkind\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set sums {}
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  set master [get_property $instance ref_name]
  set kind [cell_kind $master]
  if {$kind eq "flop"} {
    set kind flop_stopped
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin lib_pin_name] eq "CLK" && [lindex [get_property $pin activity] 0] > 0} {
        set kind flop_clocked
      }
    }
  } elseif {$kind eq "buffer"} {
    foreach pin [get_pins -of_objects $instance] {
      if {[lindex [get_property $pin activity] 2] eq "clock"} {
        set kind clock_buffer
      }
    }
  }
  if {[string match {u_*.*} $name]} {
    set unit [lindex [split $name .] 0]
  } else {
    set unit other
  }
  set flavour [lindex [split $master _] end]
  lassign [sta::instance_power $instance $scene] internal switching leakage sum
  set values [lmap value [list $internal $switching $leakage $sum] {expr {$value * 1e3}}]
  puts $table [join [concat [list $name $master $unit $kind] [lmap value $values {format %.6g $value}]] \t]
  if {$kind in {macro physical}} {
    set keys [list "kind $kind"]
  } else {
    set keys [list "unit $unit" "kind $kind" "flavour $flavour"]
  }
  foreach key $keys {
    if {![dict exists $sums $key]} {
      dict set sums $key {0 0 0 0 0}
    }
    dict set sums $key [lmap a [dict get $sums $key] b [concat $values 1] {expr {$a + $b}}]
  }
}
close $table

# groups by power, largest first
set rows {}
dict for {key values} $sums {
  lappend rows [concat $key $values]
}
foreach row [lsort -real -decreasing -index 5 $rows] {
  lassign $row by name internal switching leakage sum count
  puts [format "POWER %s %s %-16s %6d cells  dynamic %.4f leakage %.4f total %.4f mW" \
    $by $run $name $count [expr {$internal + $switching}] $leakage $sum]
}

# SRAM macros on their typical Liberty
if {[dict exists $sums "kind macro"]} {
  lassign [dict get $sums "kind macro"] internal switching leakage sum count
} else {
  lassign {0 0 0 0 0} internal switching leakage sum count
}
puts [format "POWER sram %s macros %d dynamic %.4f leakage %.4f total %.4f mW" \
  $run $count [expr {$internal + $switching}] $leakage $sum]
