# Sizing of the worst paths in place, on a routed database, for the repair stages and the ECO

# Worst slack in ps at one endpoint, setup at the slow corner and hold at the fast one
proc slack_at {min_max pin} {
  global report_corner
  set corner [expr {$min_max eq "max" ? $report_corner : "ff"}]
  set ends [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1 -scenes $corner]
  if {![llength $ends]} { return "none" }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Next larger drive of the same kind and threshold voltage, or nothing
proc next_size {master} {
  global synth_dont_use
  set db [ord::get_db]
  if {![regexp {^(.+?)x(\d+)(?:p(\d+))?(f?)_(ASAP7_75t_(?:L|R|SL))$} $master -> kind whole part fast suffix]} {
    return ""
  }
  set size [expr {$whole + ($part eq "" ? 0 : double("0.$part"))}]
  set best ""
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp {^(.+?)x(\d+)(?:p(\d+))?(f?)_(ASAP7_75t_(?:L|R|SL))$} $name -> other_kind other_whole other_part \
        other_fast other_suffix]} continue
      if {$other_kind ne $kind || $other_suffix ne $suffix} continue
      # Synthesis is kept off the scan flops only because scan insertion puts them in, so a launching scan flop
      # may take a stronger one.
      set barred 0
      foreach pattern $synth_dont_use {
        if {[string match $pattern $name] && $kind ne "SDFH"} { set barred 1 }
      }
      if {$barred} continue
      set other_size [expr {$other_whole + ($other_part eq "" ? 0 : double("0.$other_part"))}]
      if {$other_size > $size && ($best eq "" || $other_size < [lindex $best 1])} { set best [list $name $other_size] }
    }
  }
  return [lindex $best 0]
}

# Next faster threshold voltage of the same cell (RVT to LVT, LVT to SLVT), or nothing. Flops and clock gates keep
# theirs.
proc next_faster_vt {master} {
  global synth_dont_use
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} { return "" }
  set faster ${stem}[expr {$vt eq "R" ? "L" : "SL"}]
  foreach pattern $synth_dont_use {
    if {[string match $pattern $faster]} { return "" }
  }
  if {[[ord::get_db] findMaster $faster] eq "NULL"} { return "" }
  return $faster
}

# A larger size is taken only where it fits in its own row, with the flow's free site beside it, without moving
# a neighbour. Sized up against a neighbour, cells of the ECO's refresh queue left four M4 markers that rerouting
# did not clear. Cells in each row, by the bottom of their box:
proc index_rows {} {
  global row_cells
  set row_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc fits {inst master} {
  global row_cells place_pad_right
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set x1 [expr {$x0 + [$master getWidth] + $place_pad_right * $site}]
  if {$x1 > [[$block getCoreArea] xMax]} { return 0 }
  foreach cell [dict get $row_cells [$box yMin]] {
    lassign $cell other_x0 other_x1 other
    if {$other ne $inst && $other_x0 < $x1 && $other_x1 > $x0} { return 0 }
  }
  return 1
}

# The cells of the worst path take the next larger size, path by path, at most max_steps each, until the worst
# setup slack at the slow corner reaches target_ps. A larger cell loads its own driver more, so a size stays only
# where it makes the path faster. Returns the cells sized.
# A faster cell shortens the hold paths through it too, so a size also has to keep the worst hold slack.
# With step next_faster_vt the cells take a faster threshold voltage instead, which keeps footprint and wires.
set sizing_hold_floor_ps 2.0

proc size_worst_paths {target_ps rounds max_steps {step next_size}} {
  global report_corner row_cells sizing_hold_floor_ps
  set db [ord::get_db]
  index_rows
  set steps {}
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes $report_corner]
    if {![llength $ends] || [[lindex $ends 0] slack] * 1e12 >= $target_ps} break
    # A path lists its pins from the endpoint back to the clock source, and does not outlive a netlist change.
    set pins [[[lindex $ends 0] path] pins]
    set end_iterm [sta::sta_to_db_pin [lindex $pins 0]]
    if {$end_iterm eq "NULL"} break
    set end_pin [get_pins [[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName]]
    set cells {}
    foreach pin [lrange $pins 1 end] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} break
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # The launching flop ends the walk. Its weak output drives the whole first wire of the path.
      if {[$master isSequential] || [$master isBlock]} {
        if {[string match SDFH* [$master getName]] && [$inst getPlacementStatus] eq "PLACED"} { lappend cells $inst }
        break
      }
      if {[$inst getPlacementStatus] ne "PLACED" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      if {$inst ni $cells} { lappend cells $inst }
    }
    set best [slack_at max $end_pin]
    set improved 0
    foreach inst $cells {
      if {[dict exists $steps $inst] && [dict get $steps $inst] >= $max_steps} continue
      set master [$inst getMaster]
      set larger [$step [$master getName]]
      if {$larger eq "" || ($step eq "next_size" && ![fits $inst [$db findMaster $larger]])} continue
      set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
      $inst swapMaster [$db findMaster $larger]
      set slack [slack_at max $end_pin]
      set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
      if {$slack > $best + 0.5 && ($hold >= $hold_before || $hold >= $sizing_hold_floor_ps)} {
        set best $slack
        dict incr steps $inst
        set improved 1
        set box [$inst getBBox]
        set row {}
        foreach cell [dict get $row_cells [$box yMin]] {
          if {[lindex $cell 2] eq $inst} { set cell [list [$box xMin] [$box xMax] $inst] }
          lappend row $cell
        }
        dict set row_cells [$box yMin] $row
      } else {
        $inst swapMaster $master
      }
    }
    if {!$improved} break
  }
  return [dict keys $steps]
}

# Hold misses worked off by slower threshold voltage
# A cell on a short path that takes the next slower threshold voltage (SLVT to LVT, LVT to RVT) keeps its footprint
# and its wires, so nothing is rerouted. Each step takes one cell of the worst hold path to an endpoint under
# margin_ps at FF, where the worst setup path through that cell keeps setup_room_ps at SS. Returns the endpoints
# found and the cells swapped.
# With step_flops set (the sizing and ECO stages, after the last repair), every step is read again once made and
# taken back where the cell's worst setup path fell under setup_room_ps: in a trial of the sizing stage on route-21's
# repaired database, gates with just over the room took the worst setup path from 9.0 to 6.4 ps. And a path whose
# gates are all at RVT already (or has none) steps its launching flop instead, where every path through the flop's
# data pins and outputs keeps setup_room_ps at SS once it has stepped. In route-21 a memory write-data pin stayed at
# -0.1 ps at FF behind an LVT flop, a delay cell and four RVT gates, with 426 ps of setup through that flop and 44 ps
# at the pin, too little for a second delay cell there; the flop at RVT took it to +8.0 ps on route-21's final
# database.
proc step_launch_flop {inst setup_room_ps} {
  global report_corner
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem vt]} { return 0 }
  set slower [[ord::get_db] findMaster ${stem}[expr {$vt eq "SL" ? "L" : "R"}]]
  if {$slower eq "NULL"} { return 0 }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  set master [$inst getMaster]
  $inst swapMaster $slower
  foreach pin $pins {
    if {[worst_through max $pin $report_corner] < $setup_room_ps} {
      $inst swapMaster $master
      return 0
    }
  }
  return 1
}

proc worst_through {min_max pin corner} {
  set ends [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1 -scenes $corner]
  if {![llength $ends]} { return 1e9 }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc slow_hold_paths {margin_ps setup_room_ps {step_flops 0}} {
  global report_corner
  set hold_ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -scenes ff] {
    if {[$end slack] * 1e12 >= $margin_ps} continue
    set iterm [sta::sta_to_db_pin [lindex [[$end path] pins] 0]]
    if {$iterm ne "NULL"} { lappend hold_ends $iterm }
  }
  set swaps {}
  foreach iterm $hold_ends {
    set end_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    for {set step 0} {$step < 8} {incr step} {
      set ends [find_timing_paths -to $end_pin -path_delay min -group_path_count 1 -scenes ff]
      if {![llength $ends] || [[lindex $ends 0] slack] * 1e12 >= $margin_ps} break
      set pins [[[lindex $ends 0] path] pins]
      set swapped 0
      foreach pin [lrange $pins 1 end] {
        set cell_iterm [sta::sta_to_db_pin $pin]
        if {$cell_iterm eq "NULL"} break
        set inst [$cell_iterm getInst]
        if {[[$inst getMaster] isBlock]} break
        if {[[$inst getMaster] isSequential]} {
          if {$step_flops && [$cell_iterm isOutputSignal] && [step_launch_flop $inst $setup_room_ps]} {
            lappend swaps [$inst getName]
            set swapped 1
          }
          break
        }
        if {![$cell_iterm isOutputSignal]} continue
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem vt]} continue
        set slower [[ord::get_db] findMaster ${stem}[expr {$vt eq "SL" ? "L" : "R"}]]
        if {$slower eq "NULL" || [worst_through max $pin $report_corner] < $setup_room_ps} continue
        set master [$inst getMaster]
        $inst swapMaster $slower
        if {$step_flops && [worst_through max $pin $report_corner] < $setup_room_ps} {
          $inst swapMaster $master
          continue
        }
        lappend swaps [$inst getName]
        set swapped 1
        break
      }
      if {!$swapped} break
    }
  }
  return [list $hold_ends $swaps]
}

# Nets over the slew margin on the extracted wires
# The pins over margin_pct under limit_ps at any corner are read from the timer, and the driver of each such net
# gets a twin on the same inputs, which takes the half of the loads that lies farther from it along the longer side
# of their box and stands in their middle. Returns the nets found, the nets split and the twins.
proc split_slow_nets {limit_ps margin_pct} {
  global block corners
  set twins {}
  set_max_transition [expr {$limit_ps * (100 - $margin_pct) / 100.0}] [current_design]
  set slew_report {}
  foreach corner $corners {
    tee -quiet -variable violators [list report_check_types -max_slew -violators -max_count 100000 -scenes $corner]
    append slew_report $violators \n
  }
  set_max_transition $limit_ps [current_design]
  set slow_nets {}
  foreach {all pin} [regexp -all -inline -line {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $slew_report] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set slow_nets [$net getName] $net }
  }
  set split_nets {}
  set split_count 0
  dict for {name net} $slow_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set loads [lmap iterm [$net getITerms] { expr {$iterm ne $driver ? $iterm : [continue]} }]
    if {[llength $outputs] != 1 || [llength $loads] < 2} continue
    set placed [lmap iterm $loads { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
    set xs [lmap load $placed { lindex $load 1 }]
    set ys [lmap load $placed { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -real -index $axis $placed]
    set half [expr {[llength $placed] / 2}]
    set driver_at [lindex [$driver getAvgXY] $axis]
    set low [lrange $placed 0 [expr {$half - 1}]]
    set high [lrange $placed $half end]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low { lindex $load $axis }]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high { lindex $load $axis }]] / double([llength $high])}]
    set far [expr {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low}]
    # Names go on from the twins of an earlier stage.
    while {[$block findInst slew_split_[incr split_count]] ne "NULL"} {}
    set twin [odb::dbInst_create $block $master slew_split_$split_count]
    set twin_net [odb::dbNet_create $block slew_split_net_$split_count]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$twin findITerm [[[lindex $outputs 0] getMTerm] getName]] connect $twin_net
    set sum_x 0.0
    set sum_y 0.0
    foreach load $far {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $twin_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $twin setLocation [expr {round($sum_x / [llength $far] - [$master getWidth] / 2)}] \
      [expr {round($sum_y / [llength $far] - [$master getHeight] / 2)}]
    $twin setPlacementStatus PLACED
    dict set split_nets $name $net
    lappend twins $twin
    add_to_report puts "slew: $name, [llength $loads] loads, [llength $far] moved to [$twin getName] ([$master getName])"
  }
  return [list $slow_nets $split_nets $twins]
}

# Leakage recovered by slower threshold voltage
# A combinational cell whose every output keeps room_ps of setup slack at SS takes the next slower threshold voltage
# (SLVT to LVT, LVT to RVT), which keeps its footprint and wires, so the extracted parasitics stay annotated and
# nothing is rerouted. Cells are stepped in rounds from the largest slack down through the floors in steps_ps. After
# each round, a stepped cell whose output fell under room_ps, or whose nets went over guard_ps of slew, goes back and
# is not tried again, and a round that leaves the worst slack lower goes back whole. Registers, clock gates, memories,
# cells on clock nets and cells without a timed output are left alone. Returns the number of cells that kept a
# slower threshold voltage.
proc vt_worst_output {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Worst slew in ps at any pin of the nets that pins drive
proc vt_worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      set slew [get_property $load slew_max]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# A change of master leaves the timer with stale wires on the cell's nets: on route-14's routed database a round
# that was then taken back whole still read -668.6 ps, and -40.6 ps again once the extraction was read anew. So the
# extraction is read again after every batch of changes.
proc reannotate {spef} {
  global corners
  foreach corner $corners { read_spef -corner $corner $spef }
}

# Internal power recovered by smaller drives
# pairs maps a cell (without its threshold-voltage suffix) to a smaller one with the same function and pins. A cell
# of the pair whose every output has room_ps of setup slack at SS, and whose input nets' drivers have keep_ps on
# every output, takes the smaller cell at the same threshold voltage. The drivers are asked too because the smaller
# cells' input capacitance differs by up to 0.07 fF, which moves every other path through the same driver: on
# route-18's routed database the shrink without that condition lowered the worst slack by a fraction of a ps, and
# the whole step was taken back. After the change, a cell whose output fell under keep_ps, or whose nets went over
# guard_ps of slew, takes its old cell back (a long wire behind one such cell took a path from +40 to -113 ps), and
# if the worst slack still fell, every cell does. Returns the names of the cells that kept the smaller cell. The
# smaller cell is narrower and keeps its origin, so it stays legal where it is; its pins move, so its nets need new
# wires.
proc shrink_idle_cells {pairs room_ps keep_ps guard_ps spef} {
  set db [ord::get_db]
  set candidates {}
  set barred {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set inst [$iterm getInst]
    if {![regexp {^(.*)(_ASAP7_75t_(?:SL|L|R))$} [[$inst getMaster] getName] -> stem suffix]} continue
    if {![dict exists $pairs $stem] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack < $room_ps} { dict set barred $inst 1 }
    dict lappend candidates $inst $pin
  }
  foreach inst [dict keys $barred] { dict unset candidates $inst }
  set driven_by_tight 0
  foreach inst [dict keys $candidates] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set slack [get_property $driver_pin slack_max]
      if {$slack ne "INF" && $slack < $keep_ps} {
        dict unset candidates $inst
        incr driven_by_tight
        break
      }
    }
  }
  set worst_before [sta::worst_slack_cmd max]
  set shrunk {}
  dict for {inst pins} $candidates {
    regexp {^(.*)(_ASAP7_75t_(?:SL|L|R))$} [[$inst getMaster] getName] -> stem suffix
    set smaller [$db findMaster [dict get $pairs $stem]$suffix]
    if {$smaller eq "NULL"} continue
    dict set shrunk $inst [$inst getMaster]
    $inst swapMaster $smaller
  }
  reannotate $spef
  set returned 0
  while {[dict size $shrunk]} {
    set back {}
    dict for {inst master} $shrunk {
      set pins [dict get $candidates $inst]
      if {[vt_worst_output $pins] < $keep_ps || [vt_worst_slew $pins] > $guard_ps} { lappend back $inst }
    }
    if {![llength $back]} break
    foreach inst $back {
      $inst swapMaster [dict get $shrunk $inst]
      dict unset shrunk $inst
    }
    reannotate $spef
    incr returned [llength $back]
  }
  if {[sta::worst_slack_cmd max] < $worst_before - 1e-13} {
    dict for {inst master} $shrunk { $inst swapMaster $master }
    incr returned [dict size $shrunk]
    set shrunk {}
    reannotate $spef
  }
  add_to_report puts [format "power: %d cells with %d ps of setup slack took the smaller cell, %d of them returned,\
    %d left for a driver under %d ps, setup %.1f ps" [expr {[dict size $shrunk] + $returned}] $room_ps $returned \
    $driven_by_tight $keep_ps [expr {[sta::worst_slack_cmd max] * 1e12}]]
  return [lmap inst [dict keys $shrunk] { $inst getName }]
}

proc slow_idle_cells {room_ps steps_ps guard_ps spef} {
  set db [ord::get_db]
  set candidates {}
  set barred {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
    if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName]] || [string match ICG* [$master getName]]} continue
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} { dict set barred $inst 1 }
    }
    if {[get_property $pin slack_max] eq "INF"} { dict set barred $inst 1 }
    dict lappend candidates $inst $pin
  }
  foreach inst [dict keys $barred] { dict unset candidates $inst }
  set kept 0
  foreach floor $steps_ps {
    set worst_before [sta::worst_slack_cmd max]
    # Every slack is read before the first change, since a reading after a change waits for the timer.
    set chosen [dict keys [dict filter $candidates script {inst pins} { expr {[vt_worst_output $pins] >= $floor} }]]
    set stepped {}
    foreach inst $chosen {
      regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem vt
      set slower [$db findMaster ${stem}[expr {$vt eq "SL" ? "L" : "R"}]]
      if {$slower eq "NULL"} continue
      dict set stepped $inst [$inst getMaster]
      $inst swapMaster $slower
    }
    reannotate $spef
    set returned 0
    while {[dict size $stepped]} {
      set back {}
      dict for {inst master} $stepped {
        set pins [dict get $candidates $inst]
        if {[vt_worst_output $pins] < $room_ps || [vt_worst_slew $pins] > $guard_ps} { lappend back $inst }
      }
      if {![llength $back]} break
      foreach inst $back {
        $inst swapMaster [dict get $stepped $inst]
        dict unset stepped $inst
        dict unset candidates $inst
      }
      reannotate $spef
      incr returned [llength $back]
    }
    if {[sta::worst_slack_cmd max] < $worst_before - 1e-13} {
      dict for {inst master} $stepped {
        $inst swapMaster $master
        dict unset candidates $inst
      }
      incr returned [dict size $stepped]
      set stepped {}
      reannotate $spef
    }
    # A cell now at RVT has no slower step.
    dict for {inst master} $stepped {
      if {[string match *_R [[$inst getMaster] getName]]} { dict unset candidates $inst }
    }
    incr kept [dict size $stepped]
    add_to_report puts [format "leakage: floor %d ps, %d cells stepped, %d of them returned, setup %.1f ps" \
      $floor [expr {[dict size $stepped] + $returned}] $returned [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  return $kept
}
