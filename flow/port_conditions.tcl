# Port conditions of a standalone SDC, applied alike to the block and to its timing models

# The SDC is read in a safe interpreter that knows only the commands below, so that a
# command we don't handle stops the run. Objects come back as tagged name lists.
proc read_port_conditions {path} {
  set parser [interp create -safe]
  foreach command {get_ports get_pins get_clocks get_lib_cells} {
    $parser alias $command sdc_object @[string range $command 4 end]
  }
  foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock
      set_input_delay set_output_delay set_max_delay set_false_path set_load set_driving_cell
      set_case_analysis set_timing_derate} {
    $parser alias $command sdc_record $command
  }
  set in [open $path]
  set text [read $in]
  close $in
  set ::sdc_records {}
  $parser eval $text
  interp delete $parser
  if {[llength $::sdc_records] == 0} {
    error "$path: no SDC commands"
  }
  return $::sdc_records
}

proc sdc_object {kind args} {
  if {[llength $args] != 1} {
    error "$kind with options $args"
  }
  return [list $kind {*}[lindex $args 0]]
}

proc sdc_record {command args} {
  lappend ::sdc_records [list $command {*}$args]
  return ""
}

# objects VALUE: the tagged lists in a value, flattened
proc sdc_objects {value} {
  if {[lindex $value 0] in {@ports @pins @clocks @lib_cells}} {
    return [list $value]
  }
  set found {}
  foreach item $value {
    if {[llength $item] > 1 || [string index $item 0] eq "@"} {
      lappend found {*}[sdc_objects $item]
    }
  }
  return $found
}

# real objects of a tagged value
proc sdc_real {value} {
  set found {}
  foreach object [sdc_objects $value] {
    set names [lrange $object 1 end]
    switch [lindex $object 0] {
      @ports { lappend found {*}[get_ports $names] }
      @pins { lappend found {*}[get_pins $names] }
      @clocks { lappend found {*}[get_clocks $names] }
      @lib_cells { lappend found {*}[get_lib_cells $names] }
    }
  }
  return $found
}

proc sdc_names {value kind} {
  set names {}
  foreach object [sdc_objects $value] {
    if {[lindex $object 0] eq $kind} {
      lappend names {*}[lrange $object 1 end]
    }
  }
  return $names
}

# apply_port_conditions RECORDS SIDE: SIDE is block (the layout) or model (a wrapper of
# the model). Clocks, uncertainty, drivers, loads, case analysis and the global derates go
# to both sides. The derates of named cells and the exceptions go to the block only. The
# exceptions that start at ports (the reset pins' max delay and hold false path) are left
# out on both sides, since a Liberty arc can't hold them. No clock port gets a driving
# cell, because the top drives the clock pins from its own tree. Every data port gets
# zero external delay against the clock of its budget, and the ports with that clock are
# returned.
proc apply_port_conditions {records side} {
  set clock_ports {}
  set port_clocks {}
  foreach record $records {
    set arguments [lassign $record command]
    set real [lmap argument $arguments {
      expr {[llength [sdc_objects $argument]] ? [sdc_real $argument] : $argument}
    }]
    switch $command {
      current_design {}
      create_clock {
        lappend clock_ports {*}[sdc_names [lindex $arguments end] @ports]
        create_clock {*}$real
      }
      set_clock_uncertainty - set_propagated_clock - set_load - set_case_analysis {
        $command {*}$real
      }
      set_input_delay - set_output_delay {
        set clock [sdc_names [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]] @clocks]
        foreach port [sdc_names [lindex $arguments end] @ports] {
          if {[dict exists $port_clocks $port] && [dict get $port_clocks $port] ne $clock} {
            error "$port has budgets against two clocks"
          }
          dict set port_clocks $port $clock
        }
      }
      set_driving_cell {
        set ports [lmap port [sdc_names [lindex $arguments end] @ports] {
          expr {$port in $clock_ports ? [continue] : $port}
        }]
        if {[llength $ports] > 0} {
          set_driving_cell {*}[lrange $real 0 end-1] [get_ports $ports]
        }
      }
      set_timing_derate {
        if {$side eq "block" || [llength [sdc_objects $arguments]] == 0} {
          set_timing_derate {*}$real
        }
      }
      set_max_delay - set_false_path {
        set from_ports [expr {[lsearch -exact $arguments -from] >= 0
          && [llength [sdc_names [lindex $arguments [expr {[lsearch -exact $arguments -from] + 1}]] @ports]]}]
        if {$side eq "block" && !$from_ports} {
          $command {*}$real
        }
      }
    }
  }
  # The models carry the block's OCV in their arcs, so they are not derated again.
  if {$side eq "model"} {
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */roia]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */roia]
  }
  dict for {port clock} $port_clocks {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
  }
  return $port_clocks
}
