# Clock latency and skew, SRAM clock pins, port slack and scan_en delay of the final layout at one corner; settings ODB, SPEF, CORNER, SDC, PLATFORM_DIR, THREADS, REFERENCE

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach name {ODB SPEF SDC} {
  if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
    error "$name $::env($name) missing or empty"
  }
}

# libraries of the corner, all three flavours; the SRAMs have only their typical view
if {$corner ni {SS TT FF}} {
  error "corner $corner is not SS, TT or FF"
}
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}
foreach master {fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

read_db $::env(ODB)

# The SDC propagates the clocks once it knows that the tree is built. OpenSTA only
# warns about an SDC object that matches nothing, so stop there.
set ::clock_tree_built 1
utl::redirectStringBegin
set failed [catch {read_sdc $::env(SDC)} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed || [regexp {STA-\d+\][^\n]*not found} $log]} {
  error "reading $::env(SDC) failed: $message"
}

# Parasitics on every driver with a load. The unread APB inputs and the tree's
# dummy loads (clkload*) drive nothing and have none.
utl::redirectStringBegin
read_spef $::env(SPEF)
set log [utl::redirectStringEnd]
puts -nonewline $log
if {[regexp {(STA|ORD)-\d+\][^\n]*(not found|not exist)} $log]} {
  error "$::env(SPEF) does not match the database"
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $log]} {
  error "no parasitic annotation report"
}
set block [ord::get_db_block]
set bare {}
foreach line [lrange [split [string trim $log] \n] 1 end] {
  set name [string trim $line]
  if {[regexp {^Found \d+ partially unannotated drivers} $name]} {
    continue
  }
  if {[regexp {^(.+)/(\w+)$} $name -> instance pin]} {
    set term [[$block findInst $instance] findITerm $pin]
  } else {
    set term [$block findBTerm $name]
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare $name
  }
}
if {![regexp {Found 0 partially unannotated drivers} $log] || [llength $bare] > 0} {
  error "drivers with loads but without parasitics, first [lindex $bare 0]"
}

# Latency of each register clock pin's rising edge, midway between early and late,
# so that the 5% derates drop out. Clock gates are no sinks and are left out.
sta::worst_slack_cmd max
set latencies {}
set macro_pins {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDFH* $master]} {
    set kind flops
  } elseif {[string match fakeram* $master]} {
    set kind SRAMs
  } else {
    continue
  }
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (\w+)\)} [$path tag] -> clock propagation]} {
        if {$propagation ne "prop"} {
          error "$clock is $propagation at [get_full_name $pin]"
        }
        dict lappend times $clock [$path arrival]
      }
    }
    $paths finish
  }
  if {[dict size $times] == 0} {
    lappend unclocked [get_full_name $pin]
  }
  dict for {clock values} $times {
    set mid [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    dict lappend latencies [list $clock $kind] $mid
    if {$kind eq "SRAMs"} {
      dict set macro_pins [get_full_name $pin] $mid
    }
  }
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
}

# report
foreach clock {core_clk apb_clk} {
  if {![dict exists $latencies [list $clock flops]]} {
    error "no flops on $clock"
  }
}
puts [format "%-5s %-8s %-4s %-5s %5s %8s %8s %8s %8s" "" clock corner sinks count min_ps mean_ps max_ps skew_ps]
foreach key [lsort [dict keys $latencies]] {
  lassign $key clock kind
  set values [dict get $latencies $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "CLOCK %-8s %-4s %-5s %5d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind [llength $values] \
    [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
}

# SRAM clock pins: latency, rising slew, and what drives the pin buffer, against the
# lines of an earlier report in REFERENCE, if given
set reference {}
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set file [open $::env(REFERENCE)]
  foreach line [split [read $file] \n] {
    if {[regexp {^MACRO (\S+) (\S+) ([-0-9.]+) ps, slew ([-0-9.]+) ps} $line -> name reference_corner latency slew]} {
      dict set reference $name $reference_corner [list $latency $slew]
    }
  }
  close $file
  if {[dict size $reference] == 0} {
    error "no MACRO line in $::env(REFERENCE)"
  }
}
dict for {name latency} $macro_pins {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max_rise]
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set feed [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/A]] -filter "direction == output"]
  set line [format "MACRO %s %s %.1f ps, slew %.1f ps, fed by %s" $name $corner [expr {$latency * 1e12}] $slew \
    [get_property [get_cells -of_objects $feed] ref_name]]
  if {[dict exists $reference $name $corner]} {
    lassign [dict get $reference $name $corner] old_latency old_slew
    append line [format ", %+.1f ps against %.1f" [expr {$latency * 1e12 - $old_latency}] $old_latency]
  } elseif {[dict size $reference] > 0} {
    error "$name at $corner is not in $::env(REFERENCE)"
  }
  puts $line
}

# Gating check at each SRAM gate's enable, with the start of its worst setup path
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_window_banks\.g_bank\[\d\]\.u_bank|u_packer\.u_buffer_\d)\.u_gate\.u_icg$} $name]} {
    continue
  }
  set enable [get_pins [string map {[ \\[ ] \\]} $name]/ENA]
  set line "GATE $name $corner"
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -to $enable -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      error "no $check check at $name/ENA"
    }
    set end [lindex $ends 0]
    append line [format " %s %.1f ps" $check [get_property $end slack]]
    if {$check eq "setup"} {
      append line " from [get_full_name [get_property $end startpoint]]"
    }
  }
  puts $line
}

# Worst slack of the paths from each interface's inputs and to its outputs in
# functional mode, as the budgets leave them. The property comes in the SDC's ps.
set interfaces {
  feature {feat_valid feat_data[*]} {feat_ready}
  descriptor {desc_valid desc_data[*] desc_last} {desc_ready}
  crop {crop_ready} {crop_valid crop_data[*] crop_last}
  apb {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
  scan_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  scan_apb {scan_in[7]} {scan_out[7]}
}
foreach {interface inputs outputs} $interfaces {
  set slacks {}
  foreach {direction ports} [list in $inputs out $outputs] {
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths $option [get_ports $ports] -path_delay $side -group_path_count 1]
      if {[llength $ends] == 0} {
        error "no $check path $option $interface ports"
      }
      set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      lappend slacks [format "%s %s %.1f" $direction $check $worst]
    }
  }
  puts [format "PORTS %s %-10s %s ps" $corner $interface [join $slacks ", "]]
}

# Scan enable tree: latest arrival at a scan flop or clock gate from an edge at
# the pin. The SDC holds scan_en constant, so it is freed here, after the clocks.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
sta::worst_slack_cmd max
set latest 0
set reached 0
set enables [get_pins */SE]
foreach pin $enables {
  set vertex [lindex [$pin vertices] 0]
  set found 0
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match {*(clock *} [$path tag]]} {
        set latest [expr {max($latest, [$path arrival])}]
        set found 1
      }
    }
    $paths finish
  }
  incr reached $found
}
if {$reached == 0 || $reached != [llength $enables]} {
  error "scan_en reaches $reached of [llength $enables] SE pins"
}
puts [format "SCAN_EN %s %d SE pins, latest arrival %.1f ps" $corner $reached [expr {$latest * 1e12}]]
