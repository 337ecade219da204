# Clock tree, post-tree timing repair and detailed placement
source flow/load.tcl
source flow/clock_report.tcl
read_db $out/5_2_place.odb
read_flow_constraints
set_flow_parasitics
set_flow_dont_use

# The platform estimates clock wires at 51 ohm/um, a mix of the lower layers, and M5 alone has 19 ohm/um. The
# tree is built against the values fitted to the extracted clock nets, 25 ohm/um. With the M5 values the level nets
# that run on M4 read up to 16 ps low, and one of them reached 65.8 ps of slew at SS in route-8 (runs/cts-2.rst).
set_wire_rc -clock -resistance [lindex $cts_clock_wire_rc 0] -capacitance [lindex $cts_clock_wire_rc 1]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDefUnits])}]

# Clock gates
# The RTL's gates are the smallest ICG, which in route-2 drove the first buffer of a gated subtree with 104 ps of
# slew at SS. Every gate takes a stronger LVT cell of the same pins before the tree is built.
set gate_master [[ord::get_db] findMaster $cts_gate_cell]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock gates sized to $cts_gate_cell: $gates"

# Macro clock pins off the tree
# Left on the clock net, the SRAMs and register files get a macro tree of their own and are clocked well
# ahead of the flops. Their pins leave the net here and join the register tree once it stands.
set core_clock_net [[$block findBTerm core_clk] getNet]
set macro_clock_pins {}
foreach iterm [$core_clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_clock_pins $iterm }
}
foreach iterm $macro_clock_pins { $iterm disconnect }
puts "Macro clock pins held off the tree: [llength $macro_clock_pins]"

# Tree
# core_clk enters at the north-east corner and reaches about 7,800 flops and 35 clock gates spread over the
# whole core; fab_clk reaches about 170 flops under the credit pins on the south edge, so its tree stays
# there. Leaves of 24 sinks within 30 um keep one leaf inside a 16 um way channel or one stretch of the
# 30 um request band, and buffers up to BUFx12 drive them on M5 with room under the slew limit.
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_um \
  -distance_between_buffers $cts_buffer_distance_um -apply_ndr none -repair_clock_nets

# Macro clock pins onto the register tree
# Each macro gets a buffer of its own beside its clock pins, fed from the net one level above the nearest
# ungated core_clk register leaf, so that it sees about the mean flop arrival. Hung on a leaf directly, the long
# wire to the pin made the macros the latest sinks of the tree and cost hold buffers on every macro input.

# Clock port at the root of a tree net, or nothing for a net behind a clock gate
proc tree_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {!$flops || [tree_root $net] ne "core_clk"} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list [$driver getInst] $x $y]
}
if {![llength $leaves]} { error "no ungated register leaf found on the clock tree" }

set macro_buffer_master [[ord::get_db] findMaster $cts_macro_buffer]
set pins_by_macro {}
foreach iterm $macro_clock_pins { dict lappend pins_by_macro [$iterm getInst] $iterm }
dict for {macro iterms} $pins_by_macro {
  set px 0
  set py 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set px [expr {$px + $x / [llength $iterms]}]
    set py [expr {$py + $y / [llength $iterms]}]
  }
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_buffer x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf_buffer
      set nearest_distance $distance
      set leaf_x $x
      set leaf_y $y
    }
  }
  set feed [[$nearest findITerm A] getNet]

  # The buffer stands three quarters of the way from the leaf to a point a little outside the pin edge. A memory's
  # clock pin loads 25 fF, so the buffer is a BUFx24 near the pin, and the feed from the level net is the longer
  # wire, into one buffer input. Halfway along with a BUFx12f, both wires broke the clock slew limit.
  set box [$macro getBBox]
  set step [expr {round(2.0 * $dbu)}]
  set edge_x [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $step : [$box xMax] + $step}]
  set bx [expr {round($leaf_x + 0.75 * ($edge_x - $leaf_x))}]
  set py [expr {$leaf_y + 0.75 * ($py - $leaf_y)}]
  set name [string map {\\ {} . _ [ {} ] {}} [$macro getName]]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  $buffer setLocation $bx [expr {round($py)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked from %s, %.1f um from the leaf" [$macro getName] [$feed getName] \
    [expr {$nearest_distance / $dbu}]]
}
global_connect

# Port budgets from the built tree
# The SDC places every port delay against the register nearest the mean arrival once ::clock_tree_built is
# set, so it is read again now that the tree has its latency.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints

# Clock nets over the slew limit
# The tree builder puts a buffer at a branch point of its H-tree rather than among the sinks that it drives. In
# route-7 the leaf of a sequencer choose clock stood 40 um south of its 16 flops (80 ps at SS), level nets of 11
# buffers spanned 82 um, and each clock port reached its first buffer over 85 um of wire. A net with a pin over
# the target is mended in one of three ways. A leaf driver away from the middle of its sinks moves there. A driver
# that is already there, or that drives other tree buffers, gets a twin on the same input net which takes the far
# half of the loads, so that the depth of the tree stays the same. A level driver and its twin stay where the
# driver was, since moving them lengthened the net above, and in a trial the moves and splits then climbed the
# tree pass by pass until the skew at SS reached 146 ps. A port gets a repeater halfway along its wire.
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc clock_nets_over {target} {
  set nets {}
  foreach clock {core_clk fab_clk} {
    lassign [clock_tree_pins $clock] tree sinks
    foreach pin [concat $tree $sinks] {
      set sta_pin [get_pins $pin]
      if {[get_property $sta_pin direction] ne "input" || [pin_slew $pin $::report_corner] <= $target} continue
      set net [[sta::sta_to_db_pin $sta_pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# A load that passes the clock on: a buffer or inverter with a connected output, or a clock gate
proc tree_load {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return 1 }
  if {![regexp {^(BUF|INV)} $master]} { return 0 }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL"}]
}

set clock_buffer_count 0
set block_core [$block getCoreArea]
for {set pass 1} {$pass <= $cts_mend_passes} {incr pass} {
  set moved 0
  set split 0
  set repeated 0
  foreach net [clock_nets_over $cts_mend_target_ps] {
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [pin_place $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set middle_x [expr {$sum_x / [llength $loads]}]
    set middle_y [expr {$sum_y / [llength $loads]}]

    # A port: a repeater halfway to its loads
    if {$driver eq "NULL"} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set to_x [expr {(([$box xMin] + [$box xMax]) / 2 + $middle_x) / 2}]
      set to_y [expr {(([$box yMin] + [$box yMax]) / 2 + $middle_y) / 2}]
      set to_x [expr {max([$block_core xMin] + $dbu, min([$block_core xMax] - $dbu, $to_x))}]
      set to_y [expr {max([$block_core yMin] + $dbu, min([$block_core yMax] - $dbu, $to_y))}]
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] \
        clkbuf_repeat_[incr clock_buffer_count]]
      set repeated_net [odb::dbNet_create $block clknet_repeat_$clock_buffer_count]
      $repeated_net setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $repeated_net
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeated_net
      place_cell $repeater $to_x $to_y
      puts "  [$net getName]: repeater [$repeater getName]"
      incr repeated
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [llength $loads] < 2} continue
    set leaf 1
    foreach iterm $loads {
      if {[tree_load $iterm]} { set leaf 0 }
    }

    # A leaf driver away from its sinks moves to their middle
    lassign [pin_place $driver] from_x from_y
    set distance [expr {abs($from_x - $middle_x) + abs($from_y - $middle_y)}]
    if {$leaf && $distance > $cts_move_um * $dbu} {
      puts [format "  %s: driver moved %.1f um" [$net getName] [expr {$distance / $dbu}]]
      place_cell $inst $middle_x $middle_y
      incr moved
      continue
    }

    # A twin for the far half of the loads, split across the longer side of their box
    set placed_loads [lmap iterm $loads { list $iterm {*}[pin_place $iterm] }]
    set xs [lmap load $placed_loads { lindex $load 1 }]
    set ys [lmap load $placed_loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed_loads [lsort -real -index $axis $placed_loads]
    set half [expr {[llength $placed_loads] / 2}]
    set twin [odb::dbInst_create $block [$inst getMaster] clkbuf_split_[incr clock_buffer_count]]
    set twin_net [odb::dbNet_create $block clknet_split_$clock_buffer_count]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach group [list [lrange $placed_loads 0 [expr {$half - 1}]] [lrange $placed_loads $half end]] \
      cell [list $inst $twin] group_net [list $net $twin_net] {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load iterm x y
        if {[$iterm getNet] ne $group_net} {
          $iterm disconnect
          $iterm connect $group_net
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      if {$leaf} {
        place_cell $cell [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      } else {
        place_cell $cell $from_x $from_y
      }
    }
    puts "  [$net getName]: [llength $loads] loads split with [$twin getName]"
    incr split
  }
  puts "Clock nets over $cts_mend_target_ps ps, pass $pass: $moved buffers moved, $split split, $repeated repeaters"
  if {!$moved && !$split && !$repeated} break
  estimate_parasitics -placement
}

# The tree's root repair picks its buffers from the resizer's list, SLVT among them, and the clock tree stays LVT.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {[regexp {^(BUF.*_ASAP7_75t_)(R|SL)$} $name -> stem vt]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}L]
  }
}
estimate_parasitics -placement

# Clock drivers over the slew limit
# The tree builder ends each level in a net of up to 15 sinks, and some of them span 50 um. Every driver of a tree
# net that has a pin over the target at SS takes the next larger buffer or gate, up to BUFx24 and ICGx5, with a few
# ps under the SDC's 60 ps for the routed wires. Only those drivers change, so the skew stays as built.
set clock_next_size {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers {}
  foreach clock {core_clk fab_clk} {
    lassign [clock_tree_pins $clock] tree sinks
    foreach pin [concat $tree $sinks] {
      if {[pin_slew $pin $report_corner] <= $cts_slew_target_ps} continue
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        set inst [$block findInst [get_full_name [$driver instance]]]
        if {$inst ne "NULL"} { dict set drivers [$inst getName] $inst }
      }
    }
  }
  set sized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_next_size $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $clock_next_size $master]]
      incr sized
    }
  }
  puts "Clock drivers sized up, pass $pass: $sized of [dict size $drivers] over $cts_slew_target_ps ps"
  if {!$sized} break
  estimate_parasitics -placement
}
report_stage 6_cts_tree

# The mending and sizing above leave the arrivals of some leaves up to 53 ps off what the same database gives when
# it is read again, and the repair below then worked on those (setup -18.5 ps and hold -24.1 ps at the end of the
# stage on route-12's placement, against -0.5 and +1.5 ps with the new estimate), so the tree is estimated again.
estimate_parasitics -placement

# Buffers of a tree, root first: buffer outputs are followed, and clock gates from their clock input
proc tree_buffers {nets sizes} {
  set drivers {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [$inst findITerm Y]
          if {[regexp {^(.*)_ASAP7_75t_} $master -> stem] && [lsearch -exact $sizes $stem] >= 0 && \
            [$output getNet] ne "NULL"} { lappend drivers $inst }
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [$inst findITerm GCLK]
        } else {
          continue
        }
        if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    set nets $next
  }
  return $drivers
}

# Each buffer takes the smallest of sizes, in its own threshold voltage, whose loads stay within target_ps at SS,
# or within their present slew where that is higher
proc size_tree_down {nets sizes target_ps} {
  global report_corner
  set db [ord::get_db]
  set resized {}
  foreach inst [tree_buffers $nets $sizes] {
    set original [$inst getMaster]
    regexp {^(.*)_(ASAP7_75t_.*)$} [$original getName] -> stem suffix
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    set limit [expr {max($target_ps, [tcl::mathfunc::max 0 {*}[lmap pin $loads { pin_slew $pin $report_corner }]])}]
    foreach size $sizes {
      if {$size eq $stem} break
      set smaller [$db findMaster ${size}_$suffix]
      if {$smaller eq "NULL"} continue
      $inst swapMaster $smaller
      if {[tcl::mathfunc::max 0 {*}[lmap pin $loads { pin_slew $pin $report_corner }]] <= $limit} {
        dict incr resized "$stem to $size"
        break
      }
      $inst swapMaster $original
    }
  }
  return $resized
}

# Clock buffers sized down to their loads
# The tree builder starts the tree of every gated net with its root buffer and ends each of its H-trees in the same
# buffer, so 677 of release 1.0's 731 BUFx24 sat behind clock gates, three of them for a load counter's 12 registers
# (runs/cts-3.rst). From the root down, each tree buffer takes the smallest size whose loads stay within the target
# at SS, or keeps its size. A size change drops the estimate of the nets on the cell for the next reading, so each
# buffer is judged before any of its loads changes, and the tree is estimated again after. BUFx8 is the smallest:
# with BUFx4 the gated branches came out slower than the rest, and the skew at SS rose from 66.0 to 89.5 ps
# (83.2 ps with BUFx8).
set clock_nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm fab_clk] getNet]]
set resized [size_tree_down $clock_nets {BUFx8 BUFx12 BUFx16f BUFx24} $tree_down_slew_ps]
puts "Clock buffers sized down: $resized"

# Scan enable buffers sized down to their loads
# The placement's electrical repair sizes every buffer for its library's target slew, about 40 ps, so in release
# 1.0 the scan_en tree had 388 BUFx16f at 22 loads each (runs/breakdown-1.rst). The enable is held constant in
# both modes and has no timing path, so its buffers only need the slew limit. The target leaves half of the
# 320 ps limit for the routed wire, which the placement estimate reads low on long nets.
set resized [size_tree_down [list [[$block findBTerm scan_en] getNet]] \
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} $scan_enable_slew_ps]
puts "Scan enable buffers sized down: $resized"
estimate_parasitics -placement
report_clock_tree $out/6_cts_sized_clock.rpt

# Memory clock offsets
source flow/memory_clock.tcl

# Scan chains by clock leaf
source flow/scan_order.tcl

# Setup at the slow corner and hold at the fast one, both loaded
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_pct -max_passes $repair_passes
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
set_dont_use [get_lib_cells $hold_cells]

set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage 6_cts
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner $report_corner \
  > $out/6_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -corner ff \
  >> $out/6_cts_paths.rpt
report_clock_tree $out/6_cts_clock.rpt
write_db $out/6_cts.odb
