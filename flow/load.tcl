# Views and procedures common to the OpenROAD stages

source flow/settings.tcl
source flow/route_settings.tcl
source flow/platform.tcl
set out [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/$design"}]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
# A timing view is written with its own corner alone loaded, or it takes the slow clock-to-output.
if {[info exists ::env(FLOW_CORNER)]} { set corners $::env(FLOW_CORNER) }
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vt_order {
    foreach lib [cell_libs [dict get $corner_lib $corner] $vt] { read_liberty -corner $corner $lib }
  }
  foreach lib $macro_libs { read_liberty -corner $corner $lib }
}

proc set_flow_dont_use {} {
  global synth_dont_use
  set_dont_use $synth_dont_use
}

# The flow times the functional SDC with scan_en free, so that shift paths get hold repair. The enable is
# static in both sign-off modes, so its own paths are left out here.
proc read_flow_constraints {} {
  read_sdc constraints/adamite_fld_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc set_flow_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
}

proc constrain_pins {} {
  global pin_edges
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set sides {west left east right south bottom north top}
  dict for {span patterns} $pin_edges {
    lassign $span edge from to
    set length [expr {$edge in {west east} ? [$die dy] : [$die dx]}]
    set start [expr {$from * $length / double($dbu)}]
    set end [expr {$to * $length / double($dbu)}]
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    set_io_pin_constraint -region [dict get $sides $edge]:$start-$end -pin_names $names
  }
}

proc report_stage {name} {
  global out
  set report $out/$name.rpt
  tee -quiet -file $report { report_worst_slack -max -digits 1 }
  tee -quiet -append -file $report { report_tns -max -digits 1 }
  tee -quiet -append -file $report { report_worst_slack -min -digits 1 }
  tee -quiet -append -file $report { report_tns -min -digits 1 }
  tee -quiet -append -file $report { report_design_area }
  puts [exec cat $report]
}
