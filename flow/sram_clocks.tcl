# SRAM clock latencies, shared by the clock tree and ECO stages

# Release 1.1 latency of each SRAM clock pin on its routed layout, SS and FF (ps, midway
# between early and late, as make clock-report gives it), which the gated branches keep
set sram_release_latency {
  u_packer.u_buffer_0.u_macro {202.2 114.8}
  u_packer.u_buffer_1.u_macro {193.5 107.9}
  u_window_banks.g_bank[0].u_bank.u_macro {184.0 104.1}
  u_window_banks.g_bank[1].u_bank.u_macro {185.5 105.4}
  u_window_banks.g_bank[2].u_bank.u_macro {151.2 83.8}
  u_window_banks.g_bank[3].u_bank.u_macro {198.8 112.0}
  u_window_banks.g_bank[4].u_bank.u_macro {173.7 96.4}
  u_window_banks.g_bank[5].u_bank.u_macro {173.6 96.3}
  u_window_banks.g_bank[6].u_bank.u_macro {139.6 75.2}
  u_window_banks.g_bank[7].u_bank.u_macro {184.1 100.9}
}

# rising arrival at a pin of each corner, midway between early and late (ps), or
# nothing for a pin that no clock reaches
proc clock_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend times $corner [$path arrival]
      }
    }
    $paths finish
  }
  set arrival {}
  foreach corner {slow fast} {
    if {![dict exists $times $corner]} {
      return {}
    }
    set values [dict get $times $corner]
    dict set arrival $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e12}]
  }
  return $arrival
}

# release 1.1 latency of a macro's clock pin: {slow fast}
proc release_latency {inst} {
  global sram_release_latency
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $sram_release_latency $name]} {
    error "no release 1.1 latency for $name"
  }
  return [dict get $sram_release_latency $name]
}
