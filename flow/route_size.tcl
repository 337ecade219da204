# Last sizing of the worst paths on the repaired, rerouted and extracted database
source flow/load.tcl
source flow/reroute.tcl
source flow/sizing.tcl
read_db $out/7_3_repair.odb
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

# Sizing in place
# The reroute at the end of the repair stage changes the wires of about a thousand nets, and in route-7 it took
# the reply hash's endpoint compare from the repair's margin to -2.8 ps. The worst paths' cells take larger sizes
# where they fit without moving a neighbour, and only the nets with wire on M1 to M3 within half a micron of those
# cells are routed again, so the rest of the layout keeps its extracted wires.
set size_target_ps 3
set size_steps 2
set resized [size_worst_paths $size_target_ps 40 $size_steps]
add_to_report puts "[llength $resized] cells sized up: [join [lmap inst $resized {$inst getName}] {, }]"
report_slack "sized, before the reroute"

# Hold by slower threshold voltage
# The reroute at the end of the repair stage took route-8's scan input p5_key_reply_q[49]/SI from +0.5 to -0.2 ps
# at FF. A threshold-voltage step keeps the footprint and the wires, so it needs no reroute and the extracted
# figure stands.
set size_hold_margin_ps 1.0
set size_hold_setup_room_ps 10
lassign [slow_hold_paths $size_hold_margin_ps $size_hold_setup_room_ps] hold_ends hold_swaps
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
set changed [concat $resized $twins $drivers]

if {[llength $changed]} {
  legalize_new_cells $twins $resized
  route_new_cells $changed 7_4_size $out/7_4_size_blocked.txt 0.5 3
} elseif {[file exists $out/7_3_repair_drc.rpt]} {
  file copy -force $out/7_3_repair_drc.rpt $out/7_4_size_drc.rpt
}
write_db $out/7_4_size.odb
puts [exec cat $report]
