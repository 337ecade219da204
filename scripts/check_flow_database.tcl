# Constraints, macros and supplies of a flow database; run under openroad with CHECK_DB and CHECK_SDC set
source flow/load.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

# Every object that the SDC names must exist, and every endpoint must be timed
tee -quiet -variable messages [list read_sdc $::env(CHECK_SDC)]
foreach line [split $messages \n] {
  if {[regexp {(WARNING|ERROR) STA-\d+} $line]} { lappend failures "$::env(CHECK_SDC): $line" }
}
tee -quiet -variable messages { check_setup -no_clock -multiple_clock -loops -generated_clocks }
foreach line [split $messages \n] {
  if {[regexp {Warning|WARNING} $line]} { lappend failures "$::env(CHECK_SDC): $line" }
}

# An asynchronous input has no input delay, so its first flop counts as unconstrained unless a set_max_delay
# times it. OpenSTA passes no edge through a clock gate whose SE is held at 1, so in shift mode every gated
# register reads as unclocked; make leaves endpoints out there, and signoff's early run judges that mode.
set endpoints [expr {[info exists ::env(CHECK_ENDPOINTS)] ? $::env(CHECK_ENDPOINTS) : 1}]
tee -quiet -variable messages { check_setup -verbose -unconstrained_endpoints }
foreach line [split $messages \n] {
  if {!$endpoints || ![regexp {^\s+(\S+)$} $line -> endpoint]} continue
  set object [get_ports -quiet $endpoint]
  if {![llength $object]} { set object [get_pins $endpoint] }
  set timed 0
  foreach path [find_timing_paths -to $object -path_delay max] {
    if {abs([get_property $path slack]) < 1e6} { set timed 1 }
  }
  if {!$timed} { lappend failures "$::env(CHECK_SDC): unconstrained endpoint $endpoint" }
}
puts "Endpoints checked with [file tail $::env(CHECK_SDC)]"

# Macros placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid <= 0} { set grid 1 }
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is [$macro getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $macro} continue
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Every supply pin on a grid net of its kind
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} { lappend failures "supply $net_name has no grid" }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {$open_supplies > 10} { lappend failures "$open_supplies supply pins are unconnected" }

foreach failure [lrange $failures 0 49] { puts "FAIL: $failure" }
if {[llength $failures]} {
  puts "FAIL: [llength $failures] problems in [file tail $::env(CHECK_DB)]"
  exit 1
}
puts "PASS: constraints, macros and supplies"
