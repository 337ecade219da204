# Floorplan and scan targets of a placed database; run under openroad with CHECK_DB set
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
source flow/scan_rules.tcl

# Targets
set min_clearance_um 14.0
set request_band_range {25.0 35.0}
set bottom_layer M2
set top_layer M7
set target_core_chains 16
set target_fab_chains 1

read_db $::env(CHECK_DB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
proc fail {message} { lappend ::failures $message }
proc um {value} { return [expr {$value / $::dbu}] }
proc level {layer} { return [[$::tech findLayer $layer] getRoutingLevel] }

# Settings
if {$edge_clearance_um < $min_clearance_um} { fail "edge_clearance_um is $edge_clearance_um" }
if {$way_channel_um < $min_clearance_um} { fail "way_channel_um is $way_channel_um" }
if {$scan_core_chains != $target_core_chains} { fail "scan_core_chains is $scan_core_chains" }
if {$scan_fab_chains != $target_fab_chains} { fail "scan_fab_chains is $scan_fab_chains" }
if {[lindex $signal_layers 0] ne $bottom_layer || [level [lindex $signal_layers 1]] > [level $top_layer]} {
  fail "signal_layers are $signal_layers"
}

# Routing layers
if {[$block getMinRoutingLayer] != [level $bottom_layer] || [$block getMaxRoutingLayer] > [level $top_layer]} {
  fail "block routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
}

# Keep-outs: macros flush with the core edge or clear of it, and apart from each other or abutting
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  foreach {edge gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                           south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap < 0 || ($gap > 0 && [um $gap] < $min_clearance_um)} { fail "$name is [um $gap] um from the $edge core edge" }
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set near [$other getBBox]
    set x_gap [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set y_gap [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {$x_gap < 0 && $y_gap < 0} { fail "$name overlaps [$other getName]" }
    if {$y_gap < 0 && $x_gap > 0 && [um $x_gap] < $min_clearance_um} { fail "$name is [um $x_gap] um from [$other getName]" }
    if {$x_gap < 0 && $y_gap > 0 && [um $y_gap] < $min_clearance_um} { fail "$name is [um $y_gap] um from [$other getName]" }
  }
  set halo [expr {round($macro_halo_um * $dbu)}]
  foreach row [$block getRows] {
    set site [$row getBBox]
    if {[$site xMin] < [$box xMax] + $halo - 1 && [$site xMax] > [$box xMin] - $halo + 1 &&
        [$site yMin] < [$box yMax] + $halo - 1 && [$site yMax] > [$box yMin] - $halo + 1} {
      fail "row [$row getName] enters the halo of $name"
      break
    }
  }
}

# Macro orientation: pin-table ways as pairs facing their channel, ways 0 and 1 north, register files south
set pin_table {}
set regfiles {}
foreach macro $macros {
  set plain [string map {\\ {}} [$macro getName]]
  switch [[$macro getMaster] getName] {
    fakeram_256x64 {
      if {![regexp $pin_table_pattern $plain -> way bank]} { fail "no way and bank in $plain"; continue }
      dict set pin_table $way $bank $macro
    }
    fakeregfile_64x64 { lappend regfiles $macro }
    default { fail "unexpected macro $plain" }
  }
}
if {[llength $macros] != 10 || [dict size $pin_table] != 4} { fail "found [llength $macros] macros" }
dict for {way banks} $pin_table {
  if {[dict size $banks] != 2} { fail "way $way has [dict size $banks] banks"; continue }
  set west [dict get $banks 0]
  set east [dict get $banks 1]
  if {[$west getOrient] ne "MY"} { fail "way $way bank 0 is [$west getOrient]" }
  if {[$east getOrient] ne "R0"} { fail "way $way bank 1 is [$east getOrient]" }
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < $min_clearance_um || [[$east getBBox] yMin] != [[$west getBBox] yMin]} {
    fail "way $way banks do not face a channel ($channel um)"
  }
  set row_y([expr {$way < 2 ? "north" : "south"}],$way) [[$west getBBox] yMin]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [[$west getBBox] xMax] && [$area xMax] >= [[$east getBBox] xMin] &&
        [$area yMin] <= [[$west getBBox] yMin] && [$area yMax] >= [[$west getBBox] yMax] && [$blockage getMaxDensity] < 100} {
      set covered 1
    }
  }
  if {!$covered} { fail "way $way channel has no density limit" }
}
if {[dict size $pin_table] == 4} {
  set north [[dict get $pin_table 0 0] getBBox]
  set south [[dict get $pin_table 2 0] getBBox]
  set band [um [expr {[$north yMin] - [$south yMax]}]]
  if {$row_y(north,0) != $row_y(north,1) || $row_y(south,2) != $row_y(south,3)} { fail "pin-table rows are not level" }
  if {$band < [lindex $request_band_range 0] || $band > [lindex $request_band_range 1]} { fail "request band is $band um" }
  foreach pair {{0 1} {2 3}} {
    set left [[dict get $pin_table [lindex $pair 0] 1] getBBox]
    set right [[dict get $pin_table [lindex $pair 1] 0] getBBox]
    if {[$left xMax] != [$right xMin]} { fail "ways $pair are not back to back" }
  }
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach regfile $regfiles {
  set box [$regfile getBBox]
  if {[$box yMin] != [$core yMin] || [$box xMin] < $centre} { fail "[$regfile getName] is not on the south edge east of centre" }
  if {[$regfile getOrient] ni {R0 MY}} { fail "[$regfile getName] is [$regfile getOrient]" }
}

# Pins by edge
set sides {}
dict for {span patterns} $pin_edges {
  foreach pattern $patterns { dict set sides $pattern $span }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set span ""
  dict for {pattern candidate} $sides {
    if {[string match $pattern $name]} { set span $candidate }
  }
  if {$span eq ""} { fail "port $name has no edge"; continue }
  lassign $span edge from to
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[level [[$box getTechLayer] getName]] > [level $top_layer]} { fail "port $name is on [[$box getTechLayer] getName]" }
      set at [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                          south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
      set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 / [$die dy]
                                            : ([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
      if {![dict get $at $edge] || $along < $from || $along > $to} { fail "port $name is off its $edge span" }
    }
  }
  if {![llength [$bterm getBPins]]} { fail "port $name is not placed" }
}

# Scan chains, traced from each scan_in through buffers and hold delay cells to the next SI or to scan_out
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set scopes [read_sync_scopes build/$design/1_synth_sync.txt]
set on_chain {}
set lengths {}
set chains [expr {$scan_core_chains + $scan_fab_chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain < $scan_core_chains ? "core_clk" : "fab_clk"}]
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL"} { fail "no port scan_in\[$chain\]"; continue }
  set net [$input getNet]
  set length 0
  set foreign 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} { fail "chain $chain branches or breaks after $length flops"; break }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends at [$load getName]" }
      break
    }
    set flop [$load getInst]
    set name [$flop getName]
    if {[dict exists $on_chain $name]} { fail "chain $chain meets $name twice"; break }
    dict set on_chain $name $chain
    if {[off_chain $name $scopes $scan_exclude_patterns]} { fail "synchronizer flop $name is on chain $chain" }
    if {[clock_source [$flop findITerm CLK]] ne $clock} { incr foreign }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$foreign} { fail "$foreign flops on chain $chain are not on $clock" }
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 [expr {$scan_core_chains - 1}]]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core chains are unbalanced: $core_lengths"
}
set unchained {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  if {[off_chain $name $scopes $scan_exclude_patterns]} continue
  if {![dict exists $on_chain $name]} { lappend unchained $name }
}
if {[llength $unchained]} { fail "[llength $unchained] flops are on no chain, such as [lrange $unchained 0 2]" }
puts "Scan chains: $lengths"

foreach failure [lrange $failures 0 49] { puts "FAIL: $failure" }
if {[llength $failures]} {
  puts "FAIL: [llength $failures] floorplan or scan targets missed"
  exit 1
}
puts "PASS: floorplan and scan targets"
