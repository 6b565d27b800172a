# Timing models of roia at one corner against the block's own STA, port by port

set views $::env(VIEWS)
set pvt $::env(PVT)
set side $::env(SIDE)
set reports $::env(REPORTS)
set platform_dir $::env(PLATFORM_DIR)
set table $reports/check_views_block_$pvt.txt
set pessimism_limit 10.0
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc verdict {} {
  global failures pvt side
  if {[llength $failures] > 0} {
    puts "check-views $pvt $side: FAIL, [llength $failures] problems"
    exit 1
  }
  puts "check-views $pvt $side: PASS"
  exit 0
}

source [file join [file dirname [file normalize [info script]]] .. flow port_conditions.tcl]
set records [read_port_conditions $views/roia_func.sdc]

# standard cells of the corner, for the block and for the wrapper's drivers
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${pvt}_nldm_$release
  }
}

# slacks SETUP and HOLD of every data port, rise and fall, against its budget's clock
proc port_slacks {port_clocks} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set slacks {}
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports} {
      continue
    }
    set clock [expr {[dict exists $port_clocks $port] ? [dict get $port_clocks $port] : ""}]
    set direction [get_property [get_ports $port] direction]
    foreach {check delay} {setup max hold min} {
      foreach edge {rise fall} {
        set slack none
        if {$clock ne "" && $direction eq "input"} {
          foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                         -group_path_count 200 -endpoint_path_count 1] {
            if {[$end is_check] && ![$end is_path_delay] && [get_full_name [$end target_clk]] eq $clock} {
              set slack [format %.4f [expr {[$end slack] * 1e12}]]
              break
            }
          }
        } elseif {$clock ne ""} {
          set end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay] 0]
          if {$end ne "" && [$end is_output_delay] && [get_full_name [$end target_clk]] eq $clock} {
            set slack [format %.4f [expr {[$end slack] * 1e12}]]
          }
        }
        lappend slacks [list $port $check $edge $slack]
      }
    }
  }
  return $slacks
}

# block side: final netlist, extracted parasitics and the derates
if {$side eq "block"} {
  foreach master {fakeram7_256x32 fakeram_256x64} {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  read_verilog $views/roia.v
  link_design roia
  read_spef $views/roia_$pvt.spef
  set slacks [port_slacks [apply_port_conditions $records block]]
  set out [open $table w]
  foreach line $slacks {
    puts $out $line
  }
  close $out
  puts "$table: [llength $slacks] slacks"
  verdict
}

# model side: both models carry every pin of the abstract, the supply pins and the corner's
# voltage map
set pins {}
set supplies {}
set in [open $views/roia.lef]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set direction ""
  } elseif {[regexp {^\s*DIRECTION\s+(\w+)\s*;} $line -> direction]} {
  } elseif {[regexp {^\s*USE\s+(\w+)\s*;} $line -> use]} {
    if {$use in {POWER GROUND}} {
      lappend supplies $name
    } elseif {$direction ne ""} {
      dict set pins $name [string tolower $direction]
    } else {
      fail "roia.lef: pin $name has no direction"
    }
  }
}
close $in
if {[dict size $pins] == 0 || [lsort $supplies] ne {VDD VSS}} {
  fail "roia.lef: [dict size $pins] signal pins, supplies $supplies"
}

set voltage [dict get {SS 0.63 TT 0.70 FF 0.77} $pvt]
foreach model {early late} {
  set path $views/roia_${pvt}_$model.lib
  if {![file exists $path]} {
    fail "$path missing"
    verdict
  }
  set in [open $path]
  set text [read $in]
  close $in
  foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0] {
    if {![regexp "voltage_map \\($net, (\[0-9.\]+)\\)" $text -> value] || abs($value - $level) > 1e-6} {
      fail "roia_${pvt}_$model.lib: no voltage_map of $net at $level V"
    }
    if {![regexp "pg_pin \\($net\\) \{\\s*voltage_name : $net;\\s*pg_type : $type;" $text]} {
      fail "roia_${pvt}_$model.lib: no pg_pin $net of type $type"
    }
  }
  read_liberty -[expr {$model eq "early" ? "min" : "max"}] $path
  set library [sta::find_liberty roia_${pvt}_$model]
  if {$library eq "NULL"} {
    fail "$path: no library roia_${pvt}_$model"
    verdict
  }
  set model_pins {}
  foreach pin [get_lib_pins roia_${pvt}_$model/roia/*] {
    if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
      dict set model_pins [get_property $pin name] [get_property $pin direction]
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $model_pins $name]} {
      fail "roia_${pvt}_$model.lib: port $name missing"
    } elseif {[dict get $model_pins $name] ne $direction} {
      fail "roia_${pvt}_$model.lib: port $name is [dict get $model_pins $name], the abstract has $direction"
    }
  }
  foreach name [dict keys $model_pins] {
    if {![dict exists $pins $name]} {
      fail "roia_${pvt}_$model.lib: port $name is not in the abstract"
    }
  }
  puts "roia_${pvt}_$model.lib: [dict size $model_pins] signal ports, [dict size $pins] signal pins in roia.lef"
}
if {[llength $failures] > 0} {
  verdict
}

# one instance of the block, its pins straight to the ports
set buses {}
dict for {name direction} $pins {
  if {![regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit {}
  }
  dict lappend buses $base {*}$bit
  dict set base_directions $base $direction
}
set netlist [file tempfile netlist_path .v]
puts $netlist "module roia_wrapper ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $netlist "  [dict get $base_directions $base] $range$base;"
}
puts $netlist "  roia block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $netlist_path
file delete $netlist_path
link_design roia_wrapper
set slacks [port_slacks [apply_port_conditions $records model]]

# A model slack above the block's is optimistic, and one more than the limit below it is
# too pessimistic. The figures are rounded outward when written, so no tolerance is needed.
if {![file exists $table]} {
  fail "no block slacks in $table"
  verdict
}
set block_slacks {}
set in [open $table]
foreach line [split [string trim [read $in]] \n] {
  if {[llength $line] != 4} {
    fail "$table: unparsed line '$line'"
    continue
  }
  lassign $line port check edge slack
  dict set block_slacks "$port $check $edge" $slack
}
close $in
if {[dict size $block_slacks] != [llength $slacks]} {
  fail "$table: [dict size $block_slacks] slacks, the wrapper has [llength $slacks]"
}

set compared 0
set worst {}
foreach line $slacks {
  lassign $line port check edge model
  set key "$port $check $edge"
  if {![dict exists $block_slacks $key]} {
    fail "$key: not timed in the block"
    continue
  }
  set block [dict get $block_slacks $key]
  if {$block eq "none" && $model eq "none"} {
    continue
  }
  if {$block eq "none" || $model eq "none"} {
    fail "$key: block slack $block, model slack $model"
    continue
  }
  incr compared
  set pessimism [expr {$block - $model}]
  if {$pessimism < -1e-6} {
    fail [format "%s: model optimistic by %.4f ps (block %.4f, model %.4f)" $key [expr {-$pessimism}] $block $model]
  } elseif {$pessimism > $pessimism_limit} {
    fail [format "%s: model pessimistic by %.4f ps (block %.4f, model %.4f)" $key $pessimism $block $model]
  }
  regsub {\[\d+\]$} $port {} group
  set group_key "$group $check"
  if {![dict exists $worst $group_key] || $pessimism > [lindex [dict get $worst $group_key] 0]} {
    dict set worst $group_key [list $pessimism $block $model $port $edge]
  }
}

puts "\n$pvt: $compared slacks compared; model less block slack, worst port of each group (ps)"
puts [format "  %-14s %-6s %10s %10s %10s  %s" group check block model pessimism port]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] pessimism block model port edge
  puts [format "  %-14s %-6s %10.3f %10.3f %10.3f  %s %s" {*}$key $block $model $pessimism $port $edge]
}
puts ""
verdict
