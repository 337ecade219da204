# Scan chain order by clock leaf, sourced by the tree stage once the tree stands

# SI pins and scan outputs reached from a net through buffers and delay cells
proc next_scan_pins {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[next_scan_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Hold skew of a hop at FF from one leaf to another, the capture branch against the launch branch
proc hold_skew {from to} {
  global scan_leaf_paths scan_times scan_skews scan_clock_derate
  if {[dict exists $scan_skews $from $to]} { return [dict get $scan_skews $from $to] }
  set launch_path [dict get $scan_leaf_paths $from]
  set common ""
  foreach net [dict get $scan_leaf_paths $to] {
    if {$net in $launch_path} {
      set common $net
      break
    }
  }
  set launch [dict get $scan_times $from]
  set capture [dict get $scan_times $to]
  set base [expr {$common eq "" ? 0.0 : [dict get $scan_times $common]}]
  set skew [expr {$capture - $launch + $scan_clock_derate * ($launch + $capture - 2 * $base)}]
  dict set scan_skews $from $to $skew
  return $skew
}

proc hop_cost {from to} {
  lassign $from x0 y0 leaf0
  lassign $to x1 y1 leaf1
  set cost [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$leaf0 ne $leaf1} {
    set cost [expr {$cost + $::scan_skew_weight_um * max(0.0, [hold_skew $leaf0 $leaf1])}]
  }
  return $cost
}

# Register arrivals and their means by clock and corner, as the port register check takes them
# The parasitics are estimated again first. After the tree passes above, some leaves read up to 50 ps off the
# arrival that the same database gives once it is read back.
estimate_parasitics -placement
set arrivals {}
set means {}
dict for {clock pins} [::clock_arrival::latencies] {
  foreach corner $corners {
    set times {}
    dict for {pin by_corner} $pins {
      if {![dict exists $by_corner $corner] || [string match fake* [[[$pin instance] cell] name]]} continue
      set time [expr {[dict get $by_corner $corner] * 1e12}]
      lappend times $time
      dict set arrivals [[sta::sta_to_db_pin $pin] getInst] $corner $time
    }
    dict set means $clock $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

# Clock path of every leaf that holds a scan flop, and the arrival at FF at each net of it: the mean of the flops
# on a leaf, the driver's output above
set scan_leaf_paths {}
set scan_times {}
set scan_skews {}
set leaf_sums {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $arrivals $inst ff]} continue
  set leaf [[$inst findITerm CLK] getNet]
  dict lappend leaf_sums $leaf [dict get $arrivals $inst ff]
}
dict for {leaf times} $leaf_sums {
  dict set scan_times $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set path [list $leaf]
  set net $leaf
  while {[llength $path] < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    if {$net eq "NULL"} break
    lappend path $net
    if {![dict exists $scan_times $net]} {
      set driver [$net getFirstOutput]
      set time 0.0
      if {$driver ne "NULL"} {
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set by_clock [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {clock by_corner} $by_clock {
          if {[dict exists $by_corner ff]} { set time [expr {[dict get $by_corner ff] * 1e12}] }
        }
      }
      dict set scan_times $net $time
    }
  }
  dict set scan_leaf_paths $leaf $path
}

set hop_total 0
set crossings_before 0
set crossings_after 0
set removed 0
set worst_end 0.0
for {set chain 0} {$chain < $scan_core_chains + $scan_fab_chains} {incr chain} {
  set clock [expr {$chain < $scan_core_chains ? "core_clk" : "fab_clk"}]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]

  # Chain as stitched
  set flops {}
  set net [$input getNet]
  while 1 {
    set loads [next_scan_pins $net]
    if {[llength $loads] != 1} { error "scan chain $chain branches or breaks after [llength $flops] flops" }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {$load ne $output} { error "scan chain $chain ends at [$load getName]" }
      break
    }
    lappend flops [$load getInst]
    set net [[[$load getInst] findITerm QN] getNet]
  }
  set head [[[lindex $flops 0] findITerm SI] getNet]

  # The pin nearest the last flop on the buffers that feed scan_out alone
  set tail $output
  set net [$output getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }

  # Flops by leaf
  set leaves {}
  set places {}
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr crossings_before }
    set previous $leaf
    dict lappend leaves $leaf $flop
    set box [$flop getBBox]
    dict set places $flop [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  incr hop_total [expr {[llength $flops] - 1}]

  # Ends: ungated leaves within the window, nearest the scan pins. The last end sharing the first end's leaf costs
  # one more crossing, taken where it saves over 20 um of port wire.
  # The scan_in delay stands on the mean register and the late derate falls on the whole capture path, so the first
  # end is taken at or before the mean at FF where the window allows, to save delay cells on its SI.
  set ends {}
  foreach port [list $input $output] {
    set box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best ""
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      if {$flop in $ends || [tree_root $leaf] ne $clock || ![dict exists $arrivals $flop]} continue
      set skew [tcl::mathfunc::max {*}[lmap corner $corners {
        expr {abs([dict get $arrivals $flop $corner] - [dict get $means $clock $corner])} }]]
      lassign [dict get $places $flop] x y
      set score [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {[llength $ends] && $leaf eq [[[lindex $ends 0] findITerm CLK] getNet]} { set score [expr {$score + 20.0}] }
      if {$port eq $input && [dict get $arrivals $flop ff] > [dict get $means $clock ff]} { set score [expr {$score + 1e3}] }
      if {$skew > $scan_end_skew_ps} { set score [expr {1e6 + $skew}] }
      if {$best eq "" || $score < [lindex $best 1]} { set best [list $flop $score $skew] }
    }
    if {$best eq ""} { error "scan chain $chain has no flop on an ungated $clock leaf for [$port getName]" }
    lappend ends [lindex $best 0]
    set worst_end [expr {max($worst_end, [lindex $best 2])}]
  }
  lassign $ends first last

  # Groups: a leaf each, the last end alone if it shares the first end's leaf
  set groups {}
  dict for {leaf members} $leaves { dict set groups $leaf [lsearch -all -inline -exact -not $members $last] }
  set last_group [[$last findITerm CLK] getNet]
  set first_group [[$first findITerm CLK] getNet]
  if {$last_group eq $first_group} { set last_group end }
  dict lappend groups $last_group $last
  set nodes {}
  dict for {group members} $groups {
    if {![llength $members]} {
      dict unset groups $group
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      lassign [dict get $places $flop] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    dict set nodes $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
      [[[lindex $members 0] findITerm CLK] getNet]]
  }

  # Group order: south along the west half of the strip and north along the east half, then each group moved
  # to the place in the order where it costs least
  set middle [lindex [lsort -real [lmap flop $flops { lindex [dict get $places $flop] 0 }]] [expr {[llength $flops] / 2}]]
  set down {}
  set up {}
  dict for {group node} $nodes {
    if {$group eq $first_group || $group eq $last_group} continue
    if {[lindex $node 0] < $middle} { lappend down [list $group {*}$node] } else { lappend up [list $group {*}$node] }
  }
  set order [concat [list $first_group] [lmap entry [lsort -real -decreasing -index 2 $down] { lindex $entry 0 }] \
    [lmap entry [lsort -real -index 2 $up] { lindex $entry 0 }] [list $last_group]]
  for {set pass 0} {$pass < 20} {incr pass} {
    set moves 0
    for {set i 1} {$i < [llength $order] - 1} {incr i} {
      set group [lindex $order $i]
      set node [dict get $nodes $group]
      set before [dict get $nodes [lindex $order [expr {$i - 1}]]]
      set after [dict get $nodes [lindex $order [expr {$i + 1}]]]
      set saving [expr {[hop_cost $before $node] + [hop_cost $node $after] - [hop_cost $before $after]}]
      set rest [lreplace $order $i $i]
      set best_place ""
      set best_change -1e-3
      for {set j 1} {$j < [llength $rest]} {incr j} {
        if {$j == $i} continue
        set from [dict get $nodes [lindex $rest [expr {$j - 1}]]]
        set to [dict get $nodes [lindex $rest $j]]
        set change [expr {[hop_cost $from $node] + [hop_cost $node $to] - [hop_cost $from $to] - $saving}]
        if {$change < $best_change} {
          set best_change $change
          set best_place $j
        }
      }
      if {$best_place ne ""} {
        set order [linsert $rest $best_place $group]
        incr moves
      }
    }
    if {!$moves} break
  }

  # Flops of a group along the line from the group before it to the group after it
  set stitched {}
  for {set i 0} {$i < [llength $order]} {incr i} {
    set members [dict get $groups [lindex $order $i]]
    set from [expr {$i == 0 ? [dict get $places $first] : [lrange [dict get $nodes [lindex $order [expr {$i - 1}]]] 0 1]}]
    set to [expr {$i == [llength $order] - 1 ? [dict get $places $last] :
      [lrange [dict get $nodes [lindex $order [expr {$i + 1}]]] 0 1]}]
    lassign $from x0 y0
    lassign $to x1 y1
    set along [lmap flop $members {
      lassign [dict get $places $flop] x y
      list $flop [expr {($x - $x0) * ($x1 - $x0) + ($y - $y0) * ($y1 - $y0)}]
    }]
    set members [lmap entry [lsort -real -index 1 $along] { lindex $entry 0 }]
    if {$i == 0} { set members [concat [list $first] [lsearch -all -inline -exact -not $members $first]] }
    if {$i == [llength $order] - 1} { set members [concat [lsearch -all -inline -exact -not $members $last] [list $last]] }
    lappend stitched {*}$members
  }
  if {[lsort $stitched] ne [lsort $flops]} { error "scan chain $chain lost or repeated flops in the new order" }

  # Stitch again
  # Only the SI pins and the pin that feeds scan_out move, so each chain keeps its flops, its ports and its length.
  set old_nets [list [$tail getNet]]
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  $tail disconnect
  set net $head
  set previous ""
  foreach flop $stitched {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr crossings_after }
    set previous $leaf
  }
  $tail connect $net

  # Buffers that fed a moved pin and nothing else
  foreach net $old_nets {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
      set inst [$driver getInst]
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input_net
    }
  }
}
estimate_parasitics -placement

puts [format "Scan order: %d chains, %d hops, %d crossing leaves before and %d after, ends within %.1f ps of the\
  mean arrival, %d scan buffers removed" [expr {$scan_core_chains + $scan_fab_chains}] $hop_total \
  $crossings_before $crossings_after $worst_end $removed]
