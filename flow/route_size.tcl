# Last sizing of the worst paths on the repaired, rerouted and extracted database
source flow/load.tcl
source flow/reroute.tcl
source flow/sizing.tcl
read_db $out/7_3_repair.odb
set_flow_parasitics
foreach corner $corners { read_spef -corner $corner $out/7_3_repair.spef }
set ::clock_tree_built 1
read_flow_constraints
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report $out/7_4_size.rpt
file delete $report

proc add_to_report {args} {
  global report
  tee -quiet -append -file $report $args
}

proc report_slack {title} {
  global report_corner
  add_to_report puts [format "%s: setup %.1f ps at %s, hold %.1f ps" $title \
    [expr {[sta::worst_slack_cmd max] * 1e12}] $report_corner [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
report_slack "repaired, rerouted, extracted"

# Port registers beyond the skew budget
# The plan keeps every port register within 30 ps of its clock's mean register arrival at every corner, and the scan
# chain ends count as port registers. In route-11 the tree built against the fitted clock wire raised the mean at SS
# and left two chain ends behind a gated sequencer clock 30.9 ps ahead of it. A port register more than
# port_skew_target_ps ahead of the mean at any corner gets an LVT buffer in front of its clock pin, which is placed
# and routed with the other new cells below. Later registers are only reported.
set port_skew_target_ps 25
set port_clock_delay_cell BUFx2_ASAP7_75t_L
set port_inputs [get_ports {req_valid req_data[*] crd_valid crd_data[*] scan_in[*]}]
set port_cells {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -flat -only_cells -trace_arcs all] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells -trace_arcs all]] {
  dict set port_cells [get_full_name $cell] 1
}
set early_pins {}
set late_pins {}
dict for {clock pins} [::clock_arrival::latencies] {
  foreach corner $corners {
    set times {}
    dict for {pin by_corner} $pins {
      if {[dict exists $by_corner $corner] && ![string match fake* [[[$pin instance] cell] name]]} {
        lappend times [expr {[dict get $by_corner $corner] * 1e12}]
      }
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {pin by_corner} $pins {
      if {![dict exists $by_corner $corner] || ![dict exists $port_cells [get_full_name [$pin instance]]]} continue
      set skew [expr {[dict get $by_corner $corner] * 1e12 - $mean}]
      if {$skew < -$port_skew_target_ps} { dict set early_pins [get_full_name $pin] [format "%.1f ps at %s" $skew $corner] }
      if {$skew > $port_skew_target_ps} { dict set late_pins [get_full_name $pin] [format "%+.1f ps at %s" $skew $corner] }
    }
  }
}
set clock_delays {}
dict for {name skew} $early_pins {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_clock_delay_cell -load_pins [get_pins $name] \
    -buffer_name port_clock_delay_ -net_name port_clock_delay_net_]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend clock_delays $buffer
  add_to_report puts "port register $name $skew ahead of the mean: [$buffer getName] in front of its clock pin"
}
report_slack "port register clocks delayed"

# A port register more than port_skew_target_ps behind the mean takes the next larger size of the buffer that drives
# its clock pin. In route-19 two scan chain ends stood 30.4 and 30.5 ps behind the mean at SS, on leaves of 24
# registers, and neither leaf buffer had room beside it, so the buffer may move in legalization below. The leaf's
# other registers arrive earlier with it.
set leaf_buffers {}
dict for {name skew} $late_pins {
  set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
  set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  set larger [expr {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]] ? "" \
    : [next_size [[$buffer getMaster] getName]]}]
  if {$buffer ne "NULL" && $buffer in $leaf_buffers} {
    add_to_report puts "port register $name $skew behind the mean: [$buffer getName] already sized up"
  } elseif {$larger ne ""} {
    $buffer swapMaster [[ord::get_db] findMaster $larger]
    lappend leaf_buffers $buffer
    add_to_report puts "port register $name $skew behind the mean: [$buffer getName] sized up to $larger"
  } else {
    add_to_report puts "port register $name $skew behind the mean, left"
  }
}

# Threshold voltage and sizing of the worst paths
# The repair stage routes the whole block again, and in route-19 that reroute took the reply hash's endpoint
# compare from the repair's +4.2 ps to -27.4 ps. The worst paths' cells first take a faster threshold voltage,
# which keeps their wires, and then larger sizes where they fit without moving a neighbour. Only the nets with wire
# on M1 to M3 within half a micron of the sized cells are routed again, so the rest keeps its extracted wires.
set vt_target_ps 10
set vt_steps 2
set faster [size_worst_paths $vt_target_ps 60 $vt_steps next_faster_vt]
reannotate $out/7_3_repair.spef
add_to_report puts "[llength $faster] cells at a faster threshold voltage: [join [lmap inst $faster {$inst getName}] {, }]"
report_slack "threshold voltage stepped for setup"

set size_target_ps 5
set size_steps 2
set resized [concat [size_worst_paths $size_target_ps 40 $size_steps] $leaf_buffers]
add_to_report puts "[llength $resized] cells sized up: [join [lmap inst $resized {$inst getName}] {, }]"
report_slack "sized in place"

# In route-19 sizing in place stopped at +0.1 ps on that compare, whose cells were all SLVT already and had no room
# for a larger size. What is left under the target goes to the resizer, inside an incremental global route as in
# the repair stage, with sizing only. Its cells may move in legalization below, and their nets are routed again
# with the others. Pin swaps (route-19b) left the extraction that the leakage step reads again stale on their nets.
proc cell_pins {inst} {
  set pins [list [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName] }
  }
  return $pins
}

if {[sta::worst_slack_cmd max] * 1e12 < $size_target_ps} {
  set states {}
  foreach inst [$block getInsts] { dict set states [$inst getName] [cell_pins $inst] }
  global_route -start_incremental
  repair_timing -setup -setup_margin $size_target_ps -repair_tns $repair_tns_pct -sequence sizeup \
    -skip_gate_cloning -skip_buffer_removal
  global_route -end_incremental -congestion_report_file $out/7_4_congestion.rpt
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $states $name] && [dict get $states $name] ne [cell_pins $inst] && $inst ni $resized} {
      lappend repaired $inst
    }
  }
  add_to_report puts "[llength $repaired] cells resized by repair_timing: [join [lmap inst $repaired {$inst getName}] {, }]"
  lappend resized {*}$repaired
  report_slack "repaired, before the reroute"
}

# Leakage by slower threshold voltage
# Most cells have far more setup slack than their threshold voltage needs, and release 1.0 leaked 1.46 mW of its
# standard cells' 34.3 mW at TT. Combinational cells step to a slower threshold voltage where every output keeps
# the room below at SS (flow/sizing.tcl). The room covers the gates that the ECO adds to a base path and what its
# reroute took (15.9 ps in eco-7). The slew guard keeps a fifth of the limit for nets that a reroute lengthens.
set leakage_room_ps 60
set leakage_floors_ps {300 200 150 100 80 60}
set leakage_slew_guard_ps 256
set slowed [slow_idle_cells $leakage_room_ps $leakage_floors_ps $leakage_slew_guard_ps $out/7_3_repair.spef]
set vt_counts {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} { dict incr vt_counts $vt }
}
add_to_report puts [format "leakage: %d cells at a slower threshold voltage; cells at SLVT %d, LVT %d, RVT %d" $slowed \
  [dict get $vt_counts SL] [dict get $vt_counts L] [dict get $vt_counts R]]
report_slack "threshold voltage stepped for leakage"

# Hold by slower threshold voltage
# The reroute at the end of the repair stage took route-8's scan input p5_key_reply_q[49]/SI from +0.5 to -0.2 ps
# at FF. A threshold-voltage step keeps the footprint and the wires, so it needs no reroute and the extracted
# figure stands. Where a path's gates are at RVT already, its launching flop steps (flow/sizing.tcl): route-21
# ended at -0.1 ps at a memory write-data pin whose path had no gate left to step. The margin of 2 ps covers the
# reroute below, which moved that figure by 0.5 ps in route-21.
set size_hold_margin_ps 2.0
set size_hold_setup_room_ps 10
lassign [slow_hold_paths $size_hold_margin_ps $size_hold_setup_room_ps 1] hold_ends hold_swaps
add_to_report puts "hold: [llength $hold_ends] endpoints under $size_hold_margin_ps ps at ff,\
  [llength $hold_swaps] threshold-voltage steps: [join $hold_swaps {, }]"
report_slack "threshold voltage stepped for hold"

# Slew on the extracted wires
# The repair stage splits the nets over 90% of the limit before its reroute, and that reroute can still take a long
# net over. Here a net over 98% of the limit at any corner is split the same way (flow/sizing.tcl), and the twin,
# its driver and the moved loads are routed again with the sized cells.
set slew_limit_ps 320
set size_slew_margin_pct 2
lassign [split_slow_nets $slew_limit_ps $size_slew_margin_pct] slow_nets split_nets twins
add_to_report puts "slew: [dict size $slow_nets] nets over [expr {100 - $size_slew_margin_pct}]% of $slew_limit_ps ps,\
  [llength $twins] split"
set drivers [lmap net [dict values $split_nets] { [$net getFirstOutput] getInst }]
set changed [concat $resized $twins $drivers $clock_delays]

if {[llength $changed]} {
  legalize_new_cells [concat $twins $clock_delays] $resized
  route_new_cells $changed 7_4_size $out/7_4_size_blocked.txt 0.5 3
} elseif {[file exists $out/7_3_repair_drc.rpt]} {
  file copy -force $out/7_3_repair_drc.rpt $out/7_4_size_drc.rpt
}
write_db $out/7_4_size.odb
puts [exec cat $report]
