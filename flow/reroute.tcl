# Placement and routing of new or changed cells on a routed database, for the repair stage and the ECO

# Legalization of the new cells, and of resized base cells, which have room in place and take no padding
proc legalize_new_cells {cells {resized {}}} {
  global block place_pad_left place_pad_right eco_pad_sites
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells && $inst ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Twelve control gates legalized side by side left route-5's patch with 373 router violations around them, so each
  # new cell keeps three free sites on either side for its pin access. The base cells are locked and keep no
  # padding of their own here, or a resized cell that abuts one would have to move.
  set_placement_padding -global -left 0 -right 0
  if {[llength $cells]} {
    set_placement_padding -instances [lmap inst $cells {get_cells [string map {\\ {}} [$inst getName]]}] \
      -left $eco_pad_sites -right $eco_pad_sites
  }
  if {[llength $resized]} {
    set_placement_padding -instances [lmap inst $resized {get_cells [string map {\\ {}} [$inst getName]]}] \
      -left 0 -right 0
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set_placement_padding -global -left $place_pad_left -right $place_pad_right
}
set eco_pad_sites 3

# Whether a routed wire passes through one of the windows on a routing layer up to top_level
proc wire_near {wire windows {top_level 99}} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      if {$op <= $odb::dbWireDecoder_VWIRE} { set previous {} }
      continue
    }
    lassign [$decoder getPoint] x y
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      set previous [list $x $y]
      continue
    }
    lassign [expr {[llength $previous] ? $previous : [list $x $y]}] px py
    set low_x [expr {min($x, $px)}]
    set high_x [expr {max($x, $px)}]
    set low_y [expr {min($y, $py)}]
    set high_y [expr {max($y, $py)}]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$high_x >= $x0 && $low_x <= $x1 && $high_y >= $y0 && $low_y <= $y1} { return 1 }
    }
    set previous [list $x $y]
  }
  return 0
}

proc nets_near {windows {top_level 99}} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_near $wire $windows $top_level]} { lappend found $net }
  }
  return $found
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Global route of every net without wires
# The global router routes the whole block again and only the nets that lost their wires keep its guides. The
# detailed router works on every net that has guides and lays new wires along them on top of any wires that the
# net still has, and keeping the base guides near the patch left route-5's ECO with 373 markers. The incremental
# router took up only the nets whose connections had changed, and left the base nets beside them without guides.
proc route_unwired_nets {congestion_report} {
  global block
  global_route -congestion_iterations 50 -congestion_report_file $congestion_report
  set missing 0
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      incr missing
    }
  }
  if {$missing} { error "$missing nets without wires got no global route" }
}

proc unroute {nets} {
  foreach net $nets {
    if {[signal_net $net] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# Net names listed one a line, as a dictionary of nets
proc read_nets {file} {
  global block
  set nets {}
  if {![file exists $file]} { return $nets }
  set channel [open $file]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$file names $name, which is not a net" }
    dict set nets $name $net
  }
  close $channel
  return $nets
}

proc window {x0 y0 x1 y1 margin} {
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Detailed route in rounds
# In route-5's ECO the router brought the patch down to a dozen markers within five iterations and then, in later
# ones, tore up more around them than it mended (up to 373 markers). So after the first pass each round stops after
# a few iterations, and the nets that still carry markers lose their wires for the next round, together with every
# net within reroute_clear_um of a marker in the first round, twice that in the second, and so on. In the second
# run of the base at cf8db9a one M2 short beside a new repair buffer stayed through two rounds at 2 um. A router
# that stops on a pin without access (DRT-1231) has already taken every wire out of the database, so the nets of
# such pins are written to the blocked file, the stage fails, and make runs it again with them routed anew.
# Returns the markers left.
set reroute_clear_um 2.0
set reroute_round_iterations 8

# Cells beside a stubborn marker
# In the repair stage of route-9 one M3 spacing marker between a two-pin net and a VDD via stack of the grid stayed
# through three rounds, though the net had been legal before the stage. From the round given, each cell with a pin
# on a marker's signal net, whose box lies within a micron of the marker, moves in its row: back to its place before
# the stage (home_places) where that is free, and otherwise to the nearest free place that takes its pin away from
# the marker, a further site each round, up to nudge_sites in all. Moves of one site either way did not clear
# route-9's marker, which stayed at the end of the stack's M3 fill shape (runs/route-9.rst). Returns the cells moved.
set nudge_sites 4
set home_places {}

proc nudge_cells {text} {
  global block dbu nudge_sites nudged_cells home_places
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set moved {}
  foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set marker_x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set marker_y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    foreach {all net_name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $moved} continue
        set box [$inst getBBox]
        if {$marker_x < [$box xMin] - $dbu || $marker_x > [$box xMax] + $dbu
            || $marker_y < [$box yMin] - $dbu || $marker_y > [$box yMax] + $dbu} continue
        set row {}
        foreach other [$block getInsts] {
          set other_box [$other getBBox]
          if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            lappend row [list [$other_box xMin] [$other_box xMax]]
          }
        }
        lassign [$inst getLocation] x y
        set candidates {}
        if {[dict exists $home_places $name] && [lindex [dict get $home_places $name] 1] == $y
            && [lindex [dict get $home_places $name] 0] != $x} {
          lappend candidates [expr {([lindex [dict get $home_places $name] 0] - $x) / $site}]
        }
        set away [expr {[lindex [$iterm getAvgXY] 1] >= $marker_x ? 1 : -1}]
        set done [expr {[dict exists $nudged_cells $name] ? abs([dict get $nudged_cells $name]) : 0}]
        for {set step [expr {$done + 1}]} {$step <= $nudge_sites} {incr step} {
          lappend candidates [expr {$away * ($step - $done)}]
        }
        foreach shift $candidates {
          set new_x0 [expr {[$box xMin] + $shift * $site}]
          set new_x1 [expr {[$box xMax] + $shift * $site}]
          if {$new_x0 < [$core xMin] || $new_x1 > [$core xMax]} continue
          set free 1
          foreach span $row {
            if {[lindex $span 0] < $new_x1 && [lindex $span 1] > $new_x0} {
              set free 0
              break
            }
          }
          if {!$free} continue
          $inst setLocation [expr {$x + $shift * $site}] $y
          dict incr nudged_cells $name $shift
          lappend moved $inst
          break
        }
      }
    }
  }
  return $moved
}

proc route_in_rounds {name first_iterations rounds blocked_file {nudge_from 0}} {
  global block out dbu reroute_clear_um reroute_round_iterations nudged_cells
  set nudged_cells {}
  set clear [expr {round($reroute_clear_um * $dbu)}]
  set iterations $first_iterations
  for {set round 1} {1} {incr round} {
    set failed [catch {tee -file $out/${name}_route.log [list detailed_route -output_drc $out/${name}_drc.rpt \
      -droute_end_iter $iterations -save_guide_updates -verbose 1]} message]
    if {$failed} {
      set log [open $out/${name}_route.log]
      set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $log]]
      close $log
      if {$message ne "DRT-1231" || ![llength $pins]} { error $message }
      set file [open $blocked_file a]
      foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $pin, which has no net" }
        puts $file [[$iterm getNet] getName]
      }
      close $file
      error "DRT-1231: the nets of [llength $pins] pins without access are in $blocked_file for the next run"
    }
    set drc [open $out/${name}_drc.rpt]
    set text [read $drc]
    close $drc
    set markers [regexp -all -line {^\s*violation type:} $text]
    add_to_report puts "route round $round: $markers markers"
    if {!$markers || $round == $rounds} { return $markers }
    set nets {}
    foreach {all net_name} [regexp -all -inline {net:(\S+)} $text] {
      dict set nets $net_name [$block findNet $net_name]
    }
    set margin [expr {$clear * $round}]
    set windows {}
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} \
        $text] {
      lappend windows [window [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
        [expr {round($y1 * $dbu)}] $margin]
    }
    foreach net [nets_near $windows] { dict set nets [$net getName] $net }
    if {$nudge_from && $round >= $nudge_from} {
      set moved [nudge_cells $text]
      foreach inst $moved {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[signal_net $net]} { dict set nets [$net getName] $net }
        }
      }
      if {[llength $moved]} {
        add_to_report puts "  [llength $moved] cells beside the markers moved: [join [lmap inst $moved {
          format "%s by %d sites" [$inst getName] [dict get $nudged_cells [$inst getName]] }] {, }]"
      }
    }
    add_to_report puts "  [dict size $nets] nets at and around the markers routed again"
    unroute [dict values $nets]
    route_unwired_nets $out/${name}_congestion.rpt
    set iterations $reroute_round_iterations
  }
}

# Routing of new cells
# Every net with a pin on a new cell is routed again, and so is every net with a wire within clear_um of one. Seven attempts that routed only the changed nets ended at 12 to 14 M2 shorts at the new cells
# (runs/eco-1.rst), because the base wires around a new cell stayed fixed and left its pins and its neighbours'
# pins no access. The router's marker file is the one of the stage whose database the ECO stands in for (stage).
set eco_route_rounds 5

proc route_new_cells {cells stage blocked_file {clear_um 2.0} {clear_top_level 99}} {
  global out dbu reroute_round_iterations eco_route_rounds
  set rerouted [read_nets $blocked_file]
  set windows {}
  set clear [expr {round($clear_um * $dbu)}]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net]} { dict set rerouted [$net getName] $net }
    }
    set box [$inst getBBox]
    lappend windows [window [$box xMin] [$box yMin] [$box xMax] [$box yMax] $clear]
  }
  set changed [dict size $rerouted]
  foreach net [nets_near $windows $clear_top_level] { dict set rerouted [$net getName] $net }
  unroute [dict values $rerouted]
  global_connect
  route_unwired_nets $out/${stage}_congestion.rpt
  add_to_report puts "nets rerouted [dict size $rerouted], $changed of them with a pin on a new cell"
  route_in_rounds $stage $reroute_round_iterations $eco_route_rounds $blocked_file

  # Antennas on the new wires; see the global route stage for why this finds nothing on ASAP7 today.
  if {[repair_antennas -iterations 1]} {
    detailed_route -output_drc $out/${stage}_drc.rpt -droute_end_iter $reroute_round_iterations -verbose 1
  }
  check_antennas -report_file $out/${stage}_antennas.rpt

  set markers 0
  if {[file exists $out/${stage}_drc.rpt]} {
    set drc [open $out/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  add_to_report puts "router violations left $markers"

  # A layout with markers is kept for a look under another name, so that make never takes it for a routed stage.
  if {$markers} {
    write_db $out/${stage}_markers.odb
    error "$markers router violations left around the new cells, layout in $out/${stage}_markers.odb"
  }
}
