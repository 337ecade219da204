# Timing and slew repair on the routed database with extracted parasitics
source flow/load.tcl
source flow/reroute.tcl
source flow/sizing.tcl
read_db $out/7_2_route.odb
set_flow_parasitics
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report $out/7_3_repair.rpt
file delete $report

proc add_to_report {args} {
  global report
  tee -quiet -append -file $report $args
}

proc report_repair {title} {
  global corners
  add_to_report puts "== $title"
  add_to_report report_worst_slack -max -digits 1
  add_to_report report_tns -max -digits 1
  foreach corner $corners {
    add_to_report puts "hold at $corner"
    add_to_report report_checks -path_delay min -corner $corner -format slack_only -digits 1
  }
  foreach check {max_slew max_capacitance max_fanout} {
    tee -quiet -variable violators [list report_check_types -$check -violators -digits 1]
    add_to_report puts "$check violators: [regexp -all {VIOLATED} $violators]"
    add_to_report puts [string trim $violators]
  }
  add_to_report report_design_area
}

# Extracted parasitics of the routed database, from the stage before
foreach corner $corners {
  read_spef -corner $corner $out/7_2_route.spef
}
set ::clock_tree_built 1
read_flow_constraints
report_repair "routed, extracted"

# Cell state before repair
# A cell needs new wires when its footprint, its pin nets or its place change.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
  }
  set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
  return [list $footprint [$inst getLocation] [$inst getOrient] $pins]
}

set original_state {}
set original_master {}
foreach inst [$block getInsts] {
  dict set original_state [$inst getName] [cell_state $inst]
  dict set original_master [$inst getName] [[$inst getMaster] getName]
}

# Internal power of the hash trees
# On route-21's final database sign-off's power put 4.4 mW of the standard cells' 31.7 mW at TT (internal power)
# in 13,176 two-input XOR and XNOR cells of drive 2, which synthesis takes because the flow bars every *xp* cell
# as the platform does. XNOR2xp5 and XOR2xp5 have the same pins and input capacitance, and on the kit's TT tables
# about 40% of the internal energy per transition; the XNOR has the same delay up to about 3 fF of load, and 10,871
# of those cells drive one pin. 12,335 of them had 60 ps or more of setup slack at SS there. Every one with
# shrink_room_ps takes the smaller cell here (flow/sizing.tcl), before the repair and the reroute of the whole
# block, and the ones that fall under shrink_keep_ps go back. The room stays above the 60 ps that the sizing
# stage's leakage step keeps, which covers the ECO's gates on a base path.
set shrink_pairs {XNOR2x2 XNOR2xp5 XOR2x2 XOR2xp5}
set shrink_room_ps 100
set shrink_keep_ps 80
set shrink_slew_guard_ps 256
set shrunk {}
foreach name [shrink_idle_cells $shrink_pairs $shrink_room_ps $shrink_keep_ps $shrink_slew_guard_ps \
    $out/7_2_route.spef] {
  dict set shrunk $name 1
}
report_repair "hash tree cells shrunk"

# Slew, setup and hold
# The incremental global route is opened first. Without it the resizer takes the routed database as its own
# parasitics source and tears up the nets of every cell it swaps. Inside it, a resized cell keeps its extracted
# nets, while a net that repair_design or buffering splits is judged by pin load alone until the second extraction.
global_route -start_incremental
# After the reroute of route-5 ten pins came out at up to 327 ps against the 320 ps limit, so repair_design keeps
# 10% under it here.
set repair_slew_margin_pct 10
repair_design -slew_margin $repair_slew_margin_pct

# Nets that extraction puts over the slew margin
# repair_design buffers a net by its own estimate of the wire. In route-8 it left a broadcast net of 82 loads
# (x 7 to 24 um, y 73 to 115 um) at 296 ps at SS and 314 ps at FF in the extraction, and it ended the stage at
# 320.5 ps at FF. Such nets are split here on the extracted wires (flow/sizing.tcl), and legalization and the
# reroute below take the twins like any other new cell.
set slew_limit_ps 320
lassign [split_slow_nets $slew_limit_ps $repair_slew_margin_pct] slow_nets split_nets twins
add_to_report puts "slew: [dict size $slow_nets] nets over [expr {100 - $repair_slew_margin_pct}]% of $slew_limit_ps ps,\
  [llength $twins] split"

# Margins (ps). The reroute of the whole block below took 31.6 ps from the reply hash's endpoint compare in route-19
# and 31.9 ps in route-21, where the resizer's buffering also runs whenever sizing leaves the worst path under the
# setup margin. A hold margin of 5 ps put hold buffers into the way channels, where the router left violations beside them, and
# one of 2 ps put one at p4_datum_q[1]/SI (+2.1 ps before repair) among the window logic, where route-8's router
# left 55 markers through every round. The flow's extraction gave the same hold as sign-off's in route-7 (+4.6 ps),
# so the margin only covers rounding.
set routed_setup_margin_ps 25
set routed_hold_margin_ps 0.5
set repair_room_um 3

# Threshold-voltage swaps come first because they keep the footprint, so the cell stays where it is and its nets
# keep their wires (see the global route of the changed nets below). Sizing then takes what the swaps leave.
repair_timing -setup -setup_margin $routed_setup_margin_ps -repair_tns $repair_tns_pct -sequence vt_swap \
  -skip_last_gasp
repair_timing -setup -setup_margin $routed_setup_margin_ps -repair_tns $repair_tns_pct -sequence sizeup,swap \
  -skip_crit_vt_swap -skip_gate_cloning -skip_buffer_removal
if {[sta::worst_slack_cmd max] * 1e12 < $routed_setup_margin_ps} {
  repair_timing -setup -setup_margin $routed_setup_margin_ps -repair_tns $repair_tns_pct -skip_gate_cloning \
    -skip_buffer_removal
}

# Hold by slower threshold voltage first
# In route-8 the nine hold buffers of this stage stood among the dense sequencer and window logic, and the router
# left 101 markers around three of them through three rounds. A cell on a short path that takes the next slower
# threshold voltage (SLVT to LVT, LVT to RVT) keeps its footprint and its wires, so the hold misses are first
# worked off that way, on cells whose setup slack at SS stays above the stage's setup margin, and buffers take
# only what is left.
set hold_swap_setup_room_ps [expr {$routed_setup_margin_ps + 5}]
lassign [slow_hold_paths $routed_hold_margin_ps $hold_swap_setup_room_ps] hold_ends hold_swaps
add_to_report puts "hold: [llength $hold_ends] endpoints under $routed_hold_margin_ps ps at ff,\
  [llength $hold_swaps] threshold-voltage steps on their paths"
repair_timing -hold -hold_margin $routed_hold_margin_ps -max_buffer_percent $hold_buffer_pct

# Pin strips keep their cell sizes
# Twice the incremental route could not finish among the request pins after a gate there was sized up (route-5, x 4
# to 9 um). A cell that close to the west or east pin edge whose footprint changed takes back its old cell, which
# costs a few ps of the setup margin, and every cell there stays where it is.
set pin_strip_um 10
set core [$block getCoreArea]
set strip [expr {round($pin_strip_um * [$block getDefUnits])}]
set in_strip {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_state $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [$core xMin] + $strip && [$box xMax] <= [$core xMax] - $strip} continue
  dict set in_strip $name 1
  set old_master [dict get $original_master $name]
  if {[lindex [dict get $original_state $name] 0] ne [lindex [cell_state $inst] 0]} {
    $inst swapMaster [[ord::get_db] findMaster $old_master]
    incr restored
  }
}
puts "Cells in the pin strips: [dict size $in_strip], sizes restored: $restored"

# Legalize the new and resized cells, with room around them
# With every other cell locked, a sized-up gate had to go 12.7 um away, among the request pins, where the router
# could not finish (route-5). Cells within a few microns of a new or larger cell may shift too, and are rerouted.
set room [expr {round($repair_room_um * [$block getDefUnits])}]
set grown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $shrunk $name] && [dict get $original_master $name] ne [[$inst getMaster] getName]
      && [[$inst getMaster] getWidth] <= [[[ord::get_db] findMaster [dict get $original_master $name]] getWidth]} {
    continue
  }
  if {![dict exists $original_state $name]
      || [lindex [dict get $original_state $name] 0] ne [lindex [cell_state $inst] 0]} {
    set box [$inst getBBox]
    lappend grown [list [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] \
      [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original_state [$inst getName]]} continue
  set box [$inst getBBox]
  set near 0
  if {[dict exists $in_strip [$inst getName]]} { set grown_here {} } else { set grown_here $grown }
  foreach area $grown_here {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New buffers keep three free sites on either side. Jammed between two gates with the usual one, a buffer of the
# second run at cf8db9a left an M2 short that four rounds of rerouting did not clear.
set repair_pad_sites 3
set_placement_padding -global -left $place_pad_left -right $place_pad_right
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $original_state [$inst getName]]} {
    lappend new_cells [get_cells [string map {\\ {}} [$inst getName]]]
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances $new_cells -left $repair_pad_sites -right $repair_pad_sites
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set changed {}
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_state $name]} {
    dict set changed $name $inst
  } elseif {[dict get $original_state $name] ne [cell_state $inst]} {
    dict set changed $name $inst
    if {[lindex [dict get $original_state $name] 1] ne [$inst getLocation]} { incr shifted }
  }
}
puts "Cells grown or added: [llength $grown], cells shifted by legalization: $shifted"
check_placement -verbose
global_connect

# Global route of the changed nets
# The nets of changed cells lose their wires and get new global routes. The end of the incremental window also
# takes up the nets of cells that only changed threshold voltage (shown on route-9's routed database).
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
# Nets of pins that the detailed router found no access to in an earlier run of this stage (flow/reroute.tcl)
set blocked_file $out/7_3_repair_blocked.txt
set touched [dict merge $touched [read_nets $blocked_file] $split_nets]
unroute [dict values $touched]
global_route -end_incremental -congestion_report_file $out/7_3_congestion.rpt -verbose
add_to_report puts "nets of changed cells routed globally: [dict size $touched]"

# Every net routed again along its guides
# A net that kept its wire used to lose its guides here, and the detailed router then treated that wire as
# fixed. In route-15, route-16 and route-18 the reroute of the changed nets alone kept 3 to 8 markers against such
# wires through 40 iterations, grew to 50 to 222 markers after them, and the runs that went on to move cells beside
# the markers stopped on DRT-1231. So every signal wire is taken out here and the whole block is routed as in the
# route stage. The changed nets have their new global routes, and every other net has the guides that the route
# stage saved from its own wires, so those wires come back close to what the extraction read.
set rerouted 0
set unguided 0
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr rerouted
  if {![llength [$net getGuides]]} { incr unguided }
}
add_to_report puts "nets routed again along their guides: $rerouted, nets without guides: $unguided"
if {$unguided} {
  set_global_routing_layer_adjustment M5-M7 0.10
  route_unwired_nets $out/7_3_congestion_all.rpt
}

# Detailed route, then rounds on the markers that it leaves (flow/reroute.tcl)
set repair_route_rounds 5
set repair_nudge_round 2
set home_places [dict map {name state} $original_state { lindex $state 1 }]
route_in_rounds 7_3_repair $route_iterations $repair_route_rounds $blocked_file $repair_nudge_round
check_antennas -report_file $out/7_3_antennas.rpt

set markers 0
if {[file exists $out/7_3_repair_drc.rpt]} {
  set drc [open $out/7_3_repair_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}

if {$markers} {
  write_db $out/7_3_repair_markers.odb
  error "$markers router violations left after repair, layout in $out/7_3_repair_markers.odb"
}

# Database first, since extraction drops the router's patches
write_db $out/7_3_repair.odb

# Figures on the new wires
# The kit has one set of extraction rules, so every corner reads the same SPEF under its own name.
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/7_3_repair.spef
foreach corner $corners {
  read_spef -corner $corner $out/7_3_repair.spef
}
report_repair "repaired, rerouted, extracted"

set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_master $name]} {
    incr added
  } elseif {[dict get $original_master $name] ne [[$inst getMaster] getName]} {
    if {[lindex [dict get $original_state $name] 0] eq [lindex [cell_state $inst] 0]} {
      incr swapped
    } else {
      incr resized
    }
  }
}
add_to_report puts "cells added $added, resized $resized, threshold voltage swapped $swapped,\
  with new connections [dict size $changed]"
add_to_report puts "nets rerouted $rerouted, router violations left $markers"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner $report_corner \
  > $out/7_3_repair_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -corner ff \
  >> $out/7_3_repair_paths.rpt
puts [exec cat $report]
