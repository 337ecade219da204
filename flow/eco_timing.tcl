# Setup repair of the paths that the ECO touched, on the routed ECO's extracted parasitics
source flow/load.tcl
source flow/reroute.tcl
source flow/sizing.tcl
read_db $out/7_1_eco.odb
foreach corner $corners { read_spef -corner $corner $out/7_1_eco.spef }
set ::clock_tree_built 1
read_flow_constraints
set_flow_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report $out/7_eco.rpt

proc add_to_report {args} {
  global report
  tee -quiet -append -file $report $args
}

# Worst slack in ps, setup at the slow corner and hold at the fast one
proc worst_slack {min_max pins} {
  global report_corner
  set corner [expr {$min_max eq "max" ? $report_corner : "ff"}]
  set ends [find_timing_paths -through $pins -path_delay $min_max -group_path_count 1 -scenes $corner]
  if {![llength $ends]} { return "none" }
  return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

# Touched paths: through every net with a pin on a cell of the ECO, the new flops among them
set nets {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match eco_* $name] && ![string match *.match_direction_q\$* $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
set touched {}
foreach net [dict values $nets] {
  foreach iterm [$net getITerms] {
    lappend touched [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
add_to_report puts "routed, extracted: setup [worst_slack max $touched] ps, hold [worst_slack min $touched] ps\
  on the paths through [dict size $nets] touched nets"

# SLVT on the worst path
# The new loads on the request registers of P5 slow the indirection-table read into every datum bit, the read
# term lengthens it into bit 0, and the direction now reaches the table hit. The nets rerouted around the patch
# change base paths too. The cells of the worst path take their SLVT twins, path by path, until it meets the
# target. A threshold-voltage swap keeps the footprint and the pin shapes, so the wires and their parasitics stay
# valid. Placement estimates were 10 to 37 ps optimistic on the touched paths in route-2, which is why this runs
# after routing.
set eco_setup_target_ps 2
proc slvt_worst_paths {target_ps} {
  global db report_corner
  set swapped {}
  for {set round 0} {$round < 40} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes $report_corner]
    if {![llength $ends] || [[lindex $ends 0] slack] * 1e12 >= $target_ps} break
    set count [llength $swapped]
    foreach pin [lrange [[[lindex $ends 0] path] pins] 1 end] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} break
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} break
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem vt] \
          && [$db findMaster ${stem}SL] ne "NULL"} {
        $inst swapMaster [$db findMaster ${stem}SL]
        lappend swapped [$inst getName]
      }
    }
    if {[llength $swapped] == $count} break
  }
  return $swapped
}

# Sizing on the worst path
# Once every cell of the worst path that has an SLVT twin has taken it, the path's cells take the next larger
# drive of their kind and threshold voltage where it fits in place (flow/sizing.tcl), at most two steps each. A new
# size has a new footprint and new pin shapes, so these cells are legalized and routed again below, with the hold
# cells. Sizing moves the worst path, and the new one can still hold cells that have an SLVT twin (in route-8b,
# two buffers of bank 0's refresh queue key path, after sizing had left -7.6 ps), so swaps and sizing take turns
# until a pass changes nothing.
set eco_size_steps 2
set eco_timing_passes 3
set swapped {}
set resized {}
for {set pass 1} {$pass <= $eco_timing_passes} {incr pass} {
  set pass_swapped [slvt_worst_paths $eco_setup_target_ps]
  add_to_report puts "pass $pass: [llength $pass_swapped] cells took SLVT: [join $pass_swapped {, }]"
  add_to_report puts "swapped: setup [worst_slack max $touched] ps, hold [worst_slack min $touched] ps on the touched\
    paths"
  set pass_resized [size_worst_paths $eco_setup_target_ps 30 $eco_size_steps]
  add_to_report puts "pass $pass: [llength $pass_resized] cells sized up: [join [lmap inst $pass_resized {$inst getName}] {, }]"
  add_to_report puts "sized: setup [worst_slack max $touched] ps on the touched paths, worst [format %.1f \
    [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  lappend swapped {*}$pass_swapped
  foreach inst $pass_resized { if {$inst ni $resized} { lappend resized $inst } }
  if {[sta::worst_slack_cmd max] * 1e12 >= $eco_setup_target_ps || ![llength $pass_swapped] && ![llength $pass_resized]} break
}

# Hold after routing
# In the route-6 trial the routed patch left way 2's engine[0] register 6.1 ps short of hold at the fast corner
# and the scan neighbour of the copy flop 7.2 ps short. Each endpoint under the margin gets delay cells ahead of
# it, one at a time, while its setup slack at the slow corner has room for one more. Nets without parasitics
# yet count as ideal, which understates the new delay. The new cells are then placed and routed like the patch.
# The misses after the patch's route are a few ps, so the cell is a plain BUFx2: the kit's smallest delay cell
# (HB1xp67) at five memory write-data pins of route-6's patch cost them 63 to 79 ps of setup at SS once routed,
# where the estimate had left 44 to 55 ps, and took them to -26.1 ps. In eco-8 a BUFx2 at way 1's bank 1 write-data
# pin took 44.1 ps of estimated room to -6.0 ps, so a delay cell now needs 60 ps.
set eco_hold_margin_ps 2
set eco_hold_setup_room_ps 60
set hold_cell BUFx2_ASAP7_75t_R

# Threshold-voltage steps come first, as in the base's sizing stage, since they keep the footprint and the wires
# (flow/sizing.tcl). A cell is slowed only where its worst setup path keeps 10 ps beyond the setup target. Where a
# path has no gate left to slow, its launching flop steps instead, as in the sizing stage.
lassign [slow_hold_paths $eco_hold_margin_ps [expr {$eco_setup_target_ps + 10}] 1] vt_hold_ends vt_hold_swaps
add_to_report puts "hold: [llength $vt_hold_ends] endpoints under $eco_hold_margin_ps ps at ff,\
  [llength $vt_hold_swaps] threshold-voltage steps: [join $vt_hold_swaps {, }]"
set hold_buffers {}
unset_dont_use [get_lib_cells $hold_cells]
# The endpoints are read out first, since a path object does not outlive a change of the netlist. A path lists
# its pins from the endpoint back to the clock source.
set hold_ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -scenes ff] {
  if {[$end slack] * 1e12 >= $eco_hold_margin_ps} continue
  set pin [lindex [[$end path] pins] 0]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    add_to_report puts "[get_full_name $pin]: short of hold at a port, left"
  } else {
    lappend hold_ends $iterm
  }
}
foreach iterm $hold_ends {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set name [get_full_name $pin]
  for {set count 0} {$count < 4} {incr count} {
    set hold [slack_at min $pin]
    if {$hold eq "none" || $hold >= $eco_hold_margin_ps} break
    set setup [slack_at max $pin]
    if {$setup ne "none" && $setup < $eco_hold_setup_room_ps} {
      add_to_report puts [format "%s: hold %.1f ps, setup %.1f ps leaves no room for a delay cell" $name $hold $setup]
      break
    }
    # insert_buffer appends a number to the names that it is given.
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name eco_hold_ -net_name eco_hold_net_]]
    # At the pin itself, since a memory's origin lies at its far corner
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend hold_buffers $buffer
    add_to_report puts [format "%s: hold %.1f ps, setup %.1f ps, %s added" $name $hold $setup [$buffer getName]]
  }
}
set_dont_use [get_lib_cells $hold_cells]

set placed [concat $resized $hold_buffers]
if {[llength $placed]} {
  set places [lmap inst $resized {$inst getLocation}]
  legalize_new_cells $hold_buffers $resized
  set moved [llength [lmap inst $resized place $places {if {[$inst getLocation] eq $place} continue; set inst}]]
  add_to_report puts "$moved sized cells moved by legalization"
  # Each rerouted net changes the delays of paths that nobody looked at here. With 2 um around each cell, 3,620
  # nets were routed again in the route-6 trial and way 1's match register lost 37 ps, and with half a micron
  # eco-6 took up 462 nets and lost 8.1 ps, so only the nets on a changed cell or with wire over its box go (125
  # in eco-8). Of those, only the ones with wire on M1 to M3 there can block a pin: a trial that also took the
  # long window-key nets passing above on M4 left four M4 end-of-line markers between two of them through two
  # rounds.
  # Every detailed route of this stage gets as many iterations as the route stage. Stopped after eight, the first
  # one left four M4 end-of-line markers between two base nets that the stage had not taken up (_002613_ and
  # _050214_), at the same place on route-8, route-8b and a third patch, and every later round started again from
  # about two thousand violations.
  set reroute_round_iterations $route_iterations
  route_new_cells $placed $::env(ECO_STAGE) $out/7_eco_timing_blocked.txt 0.0 3
}
report_checks -path_delay max -through $touched -group_path_count 10 -endpoint_path_count 1 -format end \
  -corner $report_corner > $out/7_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  -corner ff >> $out/7_eco_paths.rpt
add_to_report puts "[llength $hold_buffers] delay cells added for hold; the finishing stage extracts the result"

write_db $out/$::env(ECO_STAGE).odb
file delete $out/7_1_eco.spef
puts [exec cat $report]
