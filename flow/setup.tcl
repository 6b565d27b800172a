# libraries, constraints and parasitics for every stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports
set_thread_count $::env(THREADS)

suppress_message STA 1212
suppress_message ORD 2056

# slow corner, all three Vt flavours
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

set macro_masters {fakeram7_256x32 fakeram_256x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* SDFL*}

proc read_lefs {} {
  global platform_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# OpenSTA only warns about an SDC object that matches nothing, so the flow stops there.
proc read_constraints {} {
  global platform_dir dont_use_cells
  utl::redirectStringBegin
  set failed [catch {read_sdc $::env(SDC)} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "reading $::env(SDC): $message"
  }
  if {[regexp {STA-\d+\][^\n]*not found} $log]} {
    error "$::env(SDC) names objects that do not exist"
  }

  # Sign-off holds scan_en by case analysis in every mode. The flow leaves it free,
  # so that its net gets a buffer tree and the shift paths get hold repair.
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock core_clk 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}
