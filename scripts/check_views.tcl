# Liberty view of roia at one corner against the abstract's pins and the functional port budgets

set views $::env(VIEWS)
set pvt $::env(PVT)
set reports $::env(REPORTS)
set mode func
set failures {}
file delete $reports/check_views_$pvt.txt
set_cmd_units -time ps -capacitance fF

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc verdict {} {
  global failures pvt
  if {[llength $failures] > 0} {
    puts "check-views $pvt: FAIL, [llength $failures] problems"
    exit 1
  }
  puts "check-views $pvt: PASS"
  exit 0
}

# clocks, port budgets and exempt ports of the mode, from the sign-off configuration
set budgets [exec /usr/bin/python3 - $::env(CONFIG) $mode << {
import sys, tomllib

def tables(path):
    with open(path, "rb") as file:
        data = tomllib.load(file)
    included = data.get("include", [])
    found = []
    for name in [included] if isinstance(included, str) else included:
        found += tables(name)
    return found + [data]

path, mode = sys.argv[1:]
clocks, ports, exempt = {}, [], []
for data in tables(path):
    timing = data.get("timing", {})
    for entry in timing.get("clock", []):
        if mode in entry.get("modes", [mode]) and entry["name"] not in clocks:
            clocks[entry["name"]] = [entry["period_ns"], entry["uncertainty_ns"][1]]
    for entry in timing.get("port", []):
        if mode in entry.get("modes", [mode]):
            keys = {key: entry[key] for key in ("input_ns", "output_ns", "load_ff") if key in entry}
            ports.append([entry["name"], keys])
    for entry in data.get("allow", []):
        if entry.get("what") == "unread_input":
            exempt += entry["names"]
    for entry in data.get("inserted", []):
        exempt += list(entry.get("hold", {}))

def tcl(value):
    if isinstance(value, dict):
        value = [item for pair in value.items() for item in pair]
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return "{" + str(value) + "}"

print("clocks", tcl(clocks))
print("ports", tcl(ports))
print("exempt", tcl(exempt))
}]
set clocks [dict get $budgets clocks]
set budget_entries [dict get $budgets ports]
set exempt [dict get $budgets exempt]

# The first entry that names the port and sets the key binds, as in sign-off.
proc budget {port key} {
  global budget_entries
  foreach entry $budget_entries {
    lassign $entry pattern keys
    if {[string match $pattern $port] && [dict exists $keys $key]} {
      return [list $pattern [dict get $keys $key]]
    }
  }
  return {}
}

# signal pins of the abstract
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
if {[dict size $pins] == 0} {
  fail "roia.lef: no signal pins"
}

# every pin in the model with its direction, and no other signal pin
read_liberty $views/roia_$pvt.lib
if {[sta::find_liberty roia_$pvt] eq "NULL"} {
  fail "roia_$pvt.lib: no library roia_$pvt"
  verdict
}
set model_pins {}
foreach pin [get_lib_pins roia_$pvt/roia/*] {
  if {![$pin is_bus]} {
    dict set model_pins [get_property $pin name] [get_property $pin direction]
  }
}
dict for {name direction} $pins {
  if {![dict exists $model_pins $name]} {
    fail "roia_$pvt.lib: port $name missing"
  } elseif {[dict get $model_pins $name] ne $direction} {
    fail "roia_$pvt.lib: port $name is [dict get $model_pins $name], the abstract has $direction"
  }
}
foreach name [dict keys $model_pins] {
  if {![dict exists $pins $name] && $name ni $supplies} {
    fail "roia_$pvt.lib: port $name is not in the abstract"
  }
}
puts "roia_$pvt.lib: [dict size $model_pins] ports, [dict size $pins] signal pins in roia.lef, supplies $supplies"
if {[llength $failures] > 0} {
  verdict
}

# the block alone in a netlist, its pins straight to the ports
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
puts $netlist "module roia_views ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $netlist "  [dict get $base_directions $base] $range$base;"
}
puts $netlist "  roia block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $netlist_path
file delete $netlist_path
link_design roia_views

# Clocks start at the ports and are propagated, so that the model's arcs are taken as
# written. Every data port is timed against every clock at zero external delay.
dict for {clock values} $clocks {
  create_clock -name $clock -period [expr {[lindex $values 0] * 1000}] [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $clocks] {list -group $clock}]]
set add {}
foreach clock [dict keys $clocks] {
  set_input_delay 0 -clock $clock {*}$add [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock {*}$add [all_outputs]
  set add -add_delay
}
foreach port [all_outputs] {
  set_load [lindex [budget [get_name $port] load_ff] 1] $port
}

# insertion of each clock from the model's clock tree paths, rising edge
set insertion {}
foreach clock [dict keys $clocks] {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clocks $clock -digits 3
  set text [sta::redirect_string_end]
  set rising 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(rise|fall) -> } $line -> edge]} {
      set rising [expr {$edge eq "rise"}]
    } elseif {$rising && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+internal clock latency} $line -> low high]} {
      dict set insertion $clock [list $low $high]
    }
  }
  if {![dict exists $insertion $clock]} {
    fail "roia_$pvt.lib: no clock tree path for $clock"
    verdict
  }
}

# worst arc of a pin against each clock: clock-to-output at the load, setup or hold
proc worst_arcs {pin delay} {
  set found {}
  foreach end [find_timing_paths -to $pin -path_delay $delay -group_path_count 100 -endpoint_path_count 100] {
    set clock [get_name [$end target_clk]]
    set value [expr {([$end is_output_delay] ? [$end data_arrival_time] : [$end margin]) * 1e12}]
    if {![dict exists $found $clock] || $value > [dict get $found $clock]} {
      dict set found $clock $value
    }
  }
  return $found
}

# The budgets count from the mean clock arrival at the registers, which lies between the
# model's minimum and maximum clock tree path, so we take the end that is worse for the
# port. An output's share of the period is its clock-to-output at the budget's load less
# the minimum insertion, and an input's share is its setup plus the maximum insertion. At
# SS a share must fit in the period less the port budget and the setup uncertainty. At TT
# and FF it must also be no larger than the same port's share at SS. Ports without a
# budget (the resets) are reported and not judged.
if {$pvt ne "SS"} {
  if {![file exists $reports/check_views_SS.txt]} {
    fail "no passing SS check to compare with"
    verdict
  }
  set slow_shares {}
  set in [open $reports/check_views_SS.txt]
  foreach line [split [string trim [read $in]] \n] {
    lassign $line name clock share
    dict set slow_shares $name $clock $share
  }
  close $in
}
set shares {}
set summary {}
set holds {}
dict for {name direction} $pins {
  if {[dict exists $clocks $name]} {
    continue
  }
  if {$direction eq "output"} {
    set kind clock-to-output
    set arcs [worst_arcs [get_ports $name] max]
    lassign [budget $name output_ns] group bounds
  } else {
    set kind setup
    set arcs [worst_arcs [get_pins block/$name] max]
    lassign [budget $name input_ns] group bounds
  }
  if {$group eq ""} {
    set group $name
  }
  if {$direction ne "output"} {
    dict for {clock value} [worst_arcs [get_pins block/$name] min] {
      if {![dict exists $holds $group $clock] || $value > [lindex [dict get $holds $group $clock] 0]} {
        dict set holds $group $clock [list $value $name]
      }
    }
  }
  if {[dict size $arcs] == 0 && $bounds ne "" && $name ni $exempt} {
    fail "$name: no $kind arc in roia_$pvt.lib"
  }
  dict for {clock value} $arcs {
    lassign [dict get $insertion $clock] low high
    set share [expr {$direction eq "output" ? $value - $low : $value + $high}]
    dict set shares $name $clock $share
    set limit ""
    if {$bounds ne ""} {
      lassign [dict get $clocks $clock] period uncertainty
      set limit [expr {($period - [lindex $bounds 1] - $uncertainty) * 1000}]
      if {$pvt ne "SS"} {
        if {![dict exists $slow_shares $name $clock]} {
          fail "$name: $kind arc against $clock at $pvt and not at SS"
          continue
        }
        set limit [expr {min($limit, [dict get $slow_shares $name $clock])}]
      }
      if {$share > $limit + 0.01} {
        fail [format "%s: %s share %.1f ps against %s, limit %.1f ps" $name $kind $share $clock $limit]
      }
    }
    set key [list $group $kind $clock]
    if {![dict exists $summary $key] || $share > [lindex [dict get $summary $key] 1]} {
      dict set summary $key [list $value $share $limit $name]
    }
  }
}

# shares of a passing corner, for the faster corners to compare with
if {[llength $failures] == 0} {
  set out [open $reports/check_views_$pvt.txt w]
  dict for {name by_clock} $shares {
    dict for {clock share} $by_clock {
      puts $out [format "%s %s %.3f" $name $clock $share]
    }
  }
  close $out
}

# report
puts "\n$pvt insertion from the model, rising edge, min / max (ps)"
dict for {clock values} $insertion {
  puts [format "  %-9s %8.1f / %8.1f" $clock {*}$values]
}
puts "\n$pvt worst port of each interface: model figure, its share of the period, limit (ps)"
puts [format "  %-11s %-15s %-9s %8s %8s %8s  %s" interface arc clock figure share limit port]
foreach key [lsort [dict keys $summary]] {
  lassign [dict get $summary $key] value share limit name
  set limit [expr {$limit eq "" ? "-" : [format %.1f $limit]}]
  puts [format "  %-11s %-15s %-9s %8.1f %8.1f %8s  %s" {*}$key $value $share $limit $name]
}
puts "\n$pvt worst hold of each interface, not judged (ps)"
foreach group [lsort [dict keys $holds]] {
  dict for {clock values} [dict get $holds $group] {
    puts [format "  %-11s %-9s %8.1f  %s" $group $clock {*}$values]
  }
}
puts ""
verdict
