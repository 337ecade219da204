# Global placement and scan stitching
source flow/load.tcl
source flow/scan_rules.tcl
read_db $out/4_scan.odb
read_flow_constraints
set_flow_parasitics
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]

global_placement -skip_io -density $place_density -pad_left $place_pad_left -pad_right $place_pad_right

# Scan chains by placement: flops of a domain sorted west to east and cut into chains of equal length; each
# chain runs south along the west half of its strip and back north along the east half, so that both ends
# lie near the scan pins on the north edge.
set domains [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} { error "scan flop [$inst getName] is clocked from '$clock'" }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

proc stitch {flops first_port} {
  set block [ord::get_db_block]
  set middle [lindex [lsort -integer [lmap flop $flops {lindex $flop 1}]] [expr {[llength $flops] / 2}]]
  set down {}
  set up {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} { lappend down $flop } else { lappend up $flop }
  }
  set order [concat [lsort -integer -decreasing -index 2 $down] [lsort -integer -index 2 $up]]
  set previous [[$block findBTerm "scan_in\[$first_port\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL drives scan_out low through a tie and a buffer, which go once the chain takes over.
  set output [$block findBTerm "scan_out\[$first_port\]"]
  set tied [$output getNet]
  set driver [$tied getFirstOutput]
  $output disconnect
  $output connect $previous
  while {$driver ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set inst [$driver getInst]
    set tied "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set tied [$term getNet] }
    }
    odb::dbInst_destroy $inst
    set driver [expr {$tied eq "NULL" ? "NULL" : [$tied getFirstOutput]}]
  }
}

proc cut_chains {flops count first_port} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    stitch [lrange $flops $start [expr {$end - 1}]] [expr {$first_port + $chain}]
    set start $end
  }
}

cut_chains [dict get $domains core_clk] $scan_core_chains 0
cut_chains [dict get $domains fab_clk] $scan_fab_chains $scan_core_chains
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "Scan chains: [llength [dict get $domains core_clk]] core_clk flops in $scan_core_chains, [llength [dict get $domains fab_clk]] fab_clk flops in $scan_fab_chains"

# Pins, under the edge constraints kept from the floorplan, and timing-driven placement
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -timing_driven_net_reweight_overflow $place_timing_overflow \
  -density $place_density -pad_left $place_pad_left -pad_right $place_pad_right

global_connect
estimate_parasitics -placement
report_stage 5_1_global
write_db $out/5_1_global.odb
