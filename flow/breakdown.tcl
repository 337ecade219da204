# Breakdown of a final layout: hold delay cells by endpoint class, the clock tree by level and size, data buffers,
# and power by group and unit; run under openroad with CHECK_FINAL (database and SPEF prefix) and CHECK_VCD set
source flow/load.tcl
source flow/clock_report.tcl
set final $::env(CHECK_FINAL)
set vcd $::env(CHECK_VCD)
set func_sdc constraints/adamite_fld_func.sdc

foreach path [list $final.odb $func_sdc $vcd {*}[lmap corner $corners { string cat ${final}_$corner.spef }]] {
  if {![file exists $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
}
read_db $final.odb
foreach corner $corners { read_spef -corner $corner ${final}_$corner.spef }
set ::clock_tree_built 1
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc mean {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc low {values} { return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0.0}] }
proc high {values} { return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0}] }

# The timer's names carry no backslashes, the database's escape brackets.
proc sta_name {name} { return [string map {\\ {}} $name] }

# Span of a net in um: the half perimeter of its pins. The routed length is not read, since dbWire's length reaches
# Tcl only as a pointer; the extracted wire capacitance stands for the route.
proc net_span_um {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {[llength $xs] ? ([high $xs] - [low $xs] + [high $ys] - [low $ys]) / $dbu : 0.0}]
}

# Pin and wire load of a net at SS in fF
proc net_load {net} {
  set sta_net [get_nets [sta_name [$net getName]]]
  set scene [sta::find_scene ss]
  return [list [expr {[$sta_net pin_capacitance $scene max] * 1e15}] [expr {[$sta_net wire_capacitance $scene max] * 1e15}]]
}

proc print_table {title header rows} {
  puts "\n$title"
  puts [join $header "\t"]
  foreach row $rows { puts [join $row "\t"] }
}

# Hold delay cells by the endpoints they serve
# A delay cell's endpoints are found by following its output through further delay cells. An endpoint is a memory
# input, a scan input (SI) or a functional register input (D, and the clock gate enables).
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return memory }
  if {![$master isSequential] && ![string match ICG* [$master getName]]} { return "" }
  if {[[$iterm getMTerm] getName] eq "SI"} { return scan }
  return functional
}

set delay_cells {}
foreach inst [$block getInsts] {
  if {[string match HB*xp67_* [[$inst getMaster] getName]]} { lappend delay_cells $inst }
}

set cells_by_class {}
set endpoints_by_class {}
set through_logic 0
foreach cell $delay_cells {
  set classes {}
  set nets [list [[$cell findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match HB*xp67_* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
        continue
      }
      set class [endpoint_class $iterm]
      if {$class eq ""} {
        # Through other logic: the endpoints of its fan-out
        incr through_logic
        foreach pin [get_fanout -from [get_pins [sta_name "[$load getName]/[[$iterm getMTerm] getName]"]] \
            -endpoints_only -flat] {
          set db_pin [sta::sta_to_db_pin $pin]
          if {$db_pin eq "NULL"} continue
          set class [endpoint_class $db_pin]
          if {$class eq ""} continue
          dict set classes $class 1
          dict set endpoints_by_class $class [get_full_name $pin] 1
        }
        continue
      }
      dict set classes $class 1
      dict set endpoints_by_class $class [sta_name "[$load getName]/[[$iterm getMTerm] getName]"] 1
    }
  }
  dict incr cells_by_class [join [lsort [dict keys $classes]] " and "]
}
puts "Hold delay cells: [llength $delay_cells], $through_logic loads reached through other logic"

# Worst hold path of each endpoint at one corner: slack, delay of the delay cells on it, launch and capture clock
# latency (the path's two clock network delays), and the check's own margin, in ps. The report names a register or
# memory as the endpoint, so the pin is taken from the last line of the data path.
proc hold_paths {pins corner} {
  set found {}
  if {![llength $pins]} { return $found }
  tee -quiet -variable text [list report_checks -path_delay min -to [get_pins $pins] -scenes $corner \
    -group_path_count [expr {[llength $pins] + 10}] -endpoint_path_count 1 -format full -digits 3]
  set in_path 0
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: } $line]} {
      set in_path 1
      set endpoint ""
      set last_pin ""
      set cells_ps 0.0
      set cells 0
      set latencies {}
      set margin 0.0
      continue
    }
    if {!$in_path} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+) \((\w+)\)} $line -> delay pin master]} {
      set last_pin $pin
      if {[string match HB* $master] && [string match */Y $pin]} {
        set cells_ps [expr {$cells_ps + $delay}]
        incr cells
      }
    } elseif {[regexp {data arrival time} $line] && $endpoint eq ""} {
      set endpoint $last_pin
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
      lappend latencies $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $line -> margin]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      lassign $latencies launch capture
      if {$capture eq ""} { set capture $launch }
      dict set found $endpoint [list $slack $cells_ps $cells $launch $capture $margin]
      set in_path 0
    }
  }
  return $found
}

proc hold_rows {classes} {
  global endpoints_by_class cells_by_class corners
  set rows {}
  foreach class $classes {
    if {![dict exists $endpoints_by_class $class]} continue
    set pins [dict keys [dict get $endpoints_by_class $class]]
    foreach corner $corners {
      set paths [hold_paths $pins $corner]
      dict set ::hold_found $class $corner $paths
      set slacks {}
      set bare {}
      set cell_delays {}
      set skews {}
      set margins {}
      set short 0
      dict for {pin row} $paths {
        lassign $row slack cells_ps cells launch capture margin
        lappend slacks $slack
        lappend bare [expr {$slack - $cells_ps}]
        lappend cell_delays $cells_ps
        lappend skews [expr {$capture - $launch}]
        lappend margins $margin
        if {$slack - $cells_ps < 0} { incr short }
      }
      set count [expr {[dict exists $cells_by_class $class] ? [dict get $cells_by_class $class] : 0}]
      lappend rows [list $class $corner $count [llength $pins] [dict size $paths] \
        [format %.1f [low $slacks]] [format %.1f [mean $cell_delays]] [format %.1f [high $cell_delays]] \
        [format %.1f [mean $bare]] [format %.1f [low $bare]] $short \
        [format %.1f [mean $skews]] [format %.1f [high $skews]] [format %.1f [mean $margins]]]
    }
  }
  return $rows
}

set hold_header {class corner delay_cells endpoints paths worst_slack_ps cells_mean_ps cells_max_ps
  bypassed_mean_ps bypassed_worst_ps bypassed_failing skew_mean_ps skew_max_ps hold_check_ps}
# SI pins are timed in the functional mode, where scan_en is held at 0 but their checks stand with the same clocks,
# uncertainty and derates as in shift mode. In the shift mode's SDC the timer finds no path from the registers
# behind the clock gates.
set hold_found {}
set hold_table [hold_rows {memory scan functional}]

# Memories one by one: the inputs with delay cells, their worst slack with the cells taken out, and the skew
proc memory_of {pin} { return [string range $pin 0 [expr {[string last / $pin] - 1}]] }
set memory_rows {}
set memories {}
foreach corner $corners {
  dict for {pin row} [dict get $hold_found memory $corner] {
    lassign $row slack cells_ps cells launch capture
    dict lappend memories [memory_of $pin] [list $corner [expr {$slack - $cells_ps}] [expr {$capture - $launch}]]
  }
}
dict for {memory rows} $memories {
  set line [list $memory [expr {[llength $rows] / [llength $corners]}]]
  foreach corner $corners {
    set bare {}
    set skews {}
    foreach row $rows {
      lassign $row row_corner slack skew
      if {$row_corner ne $corner} continue
      lappend bare $slack
      lappend skews $skew
    }
    lappend line [format %.1f [low $bare]] [format %.1f [mean $skews]] [format %.1f [high $skews]]
  }
  lappend memory_rows $line
}

# Clock tree by level and size
# Level 1 is driven from the clock port. Each cell's row has the pin and wire load it drives, the span of its net and
# its output slew at SS.
lassign [clock_tree_pins core_clk] tree sinks
lassign [clock_tree_pins fab_clk] fab_tree fab_sinks
set tree_cells {}
foreach pin [concat $tree $fab_tree] {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst ne "NULL"} { dict set tree_cells [$inst getName] $inst }
}

proc tree_level {inst} {
  global tree_levels
  if {[dict exists $tree_levels [$inst getName]]} { return [dict get $tree_levels [$inst getName]] }
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set driver [[[$inst findITerm $input] getNet] getFirstOutput]
  set level [expr {$driver eq "NULL" ? 1 : [tree_level [$driver getInst]] + 1}]
  dict set tree_levels [$inst getName] $level
  return $level
}

proc output_iterm {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

set tree_levels {}
set tree_by_group {}
dict for {name inst} $tree_cells {
  set output [output_iterm $inst]
  set net [$output getNet]
  set master [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
  # The tree builder's balancing loads drive nothing.
  if {$net eq "NULL"} {
    dict lappend tree_by_group [list [tree_level $inst] "$master load"] {0 0 0 0 0}
    continue
  }
  lassign [net_load $net] pin_cap wire_cap
  dict lappend tree_by_group [list [tree_level $inst] $master] [list $pin_cap $wire_cap [net_span_um $net] \
    [pin_slew [sta_name "$name/[[$output getMTerm] getName]"] ss] [expr {[llength [$net getITerms]] - 1}]]
}
set size_rows {}
set by_size {}
dict for {key rows} $tree_by_group { dict lappend by_size [lindex $key 1] {*}$rows }
dict for {master rows} $by_size {
  set loads [lmap row $rows { expr {[lindex $row 0] + [lindex $row 1]} }]
  set lengths [lmap row $rows { lindex $row 2 }]
  set slews [lmap row $rows { lindex $row 3 }]
  lappend size_rows [list $master [llength $rows] [format %.1f [mean [lmap row $rows { lindex $row 4 }]]] \
    [format %.1f [mean $loads]] [format %.1f [high $loads]] [format %.1f [mean $lengths]] \
    [format %.1f [high $lengths]] [format %.1f [mean $slews]] [format %.1f [high $slews]]]
}
set tree_rows {}
foreach key [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$order} { return $order }
    return [string compare [lindex $a 1] [lindex $b 1]]
  }}} [dict keys $tree_by_group]] {
  set rows [dict get $tree_by_group $key]
  set loads [lmap row $rows { expr {[lindex $row 0] + [lindex $row 1]} }]
  set lengths [lmap row $rows { lindex $row 2 }]
  set slews [lmap row $rows { lindex $row 3 }]
  lappend tree_rows [list {*}$key [llength $rows] [format %.1f [mean [lmap row $rows { lindex $row 4 }]]] \
    [format %.1f [mean [lmap row $rows { lindex $row 0 }]]] [format %.1f [mean [lmap row $rows { lindex $row 1 }]]] \
    [format %.1f [high $loads]] [format %.1f [mean $lengths]] [format %.1f [high $lengths]] \
    [format %.1f [mean $slews]] [format %.1f [high $slews]]]
}

# Tree cells and sinks behind each group of clock gates
# Gates are grouped by name with their indices taken out, so the 16 entry gates of the window make one group.
proc subtree {net} {
  set cells {}
  set sinks 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [[output_iterm $inst] getNet]
        set size [regsub {_ASAP7_75t_\w+$} $master {}]
        if {$output eq "NULL"} {
          dict lappend cells "$size load" [$inst getName]
          continue
        }
        dict lappend cells $size [$inst getName]
        lappend nets $output
      } else {
        incr sinks
      }
    }
  }
  return [list $cells $sinks]
}

set gate_groups {}
dict for {name inst} $tree_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set group [regsub -all {\\?\[[0-9]+\\?\]} [sta_name $name] {[*]}]
  lassign [subtree [[output_iterm $inst] getNet]] cells sinks
  dict lappend gate_groups $group [list $cells $sinks]
}
set gate_rows {}
set gated_cells {}
dict for {group members} $gate_groups {
  set sizes {}
  set sinks 0
  foreach member $members {
    lassign $member cells count
    incr sinks $count
    dict for {master names} $cells {
      dict incr sizes $master [llength $names]
      dict incr gated_cells $master [llength $names]
    }
  }
  set mix [join [lmap master [lsort [dict keys $sizes]] { string cat $master " " [dict get $sizes $master] }] ", "]
  set loads {}
  set slews {}
  foreach member $members {
    set cells [lindex $member 0]
    if {![dict exists $cells BUFx24]} continue
    foreach name [dict get $cells BUFx24] {
      set output [[[$block findInst $name] findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend loads [tcl::mathop::+ {*}[net_load $output]]
      lappend slews [pin_slew [sta_name $name/Y] ss]
    }
  }
  lappend gate_rows [list $group [llength $members] $sinks [tcl::mathop::+ 0 {*}[dict values $sizes]] \
    [format %.1f [mean $loads]] [format %.1f [high $slews]] $mix]
}

# Insertion and skew by corner
set clock_figures [measure_clock_trees {core_clk fab_clk}]

# Data buffers
# Every BUFx16f, BUFx6f and BUFx4f off the clock nets: the span, load and slew of the net it drives and its setup
# slack at SS, grouped by the step that placed it, which its name gives.
proc buffer_origin {name} {
  if {[regexp {^_[0-9]+_$} $name]} { return synthesis }
  if {[regexp {^([a-z_]+?)_?[0-9]+$} $name -> stem]} { return $stem }
  return other
}

# Source of a buffered net: the port or cell ahead of its chain of buffers
proc buffer_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [sta_name [$inst getName]] }
  }
  return [sta_name [$inst getName]]
}

set buffer_groups {}
set unconstrained_sources {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx16f|BUFx6f|BUFx4f)_ASAP7_75t_} $master -> size]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set name [sta_name [$inst getName]]
  lassign [net_load $net] pin_cap wire_cap
  set slack [get_property [get_pins $name/Y] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { dict incr unconstrained_sources "$size [buffer_source $inst]" }
  dict lappend buffer_groups [list $size [buffer_origin $name]] [list [net_span_um $net] \
    [expr {$pin_cap + $wire_cap}] [pin_slew $name/Y ss] [expr {[llength [$net getITerms]] - 1}] $slack]
}
set buffer_rows {}
foreach key [lsort [dict keys $buffer_groups]] {
  set rows [dict get $buffer_groups $key]
  set lengths [lmap row $rows { lindex $row 0 }]
  set loads [lmap row $rows { lindex $row 1 }]
  set slews [lmap row $rows { lindex $row 2 }]
  set slacks {}
  set unconstrained 0
  set tight 0
  foreach row $rows {
    set slack [lindex $row 4]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      incr unconstrained
      continue
    }
    lappend slacks $slack
    if {$slack < 50} { incr tight }
  }
  lappend buffer_rows [list {*}$key [llength $rows] [format %.1f [mean $lengths]] [format %.1f [high $lengths]] \
    [format %.1f [mean [lmap row $rows { lindex $row 3 }]]] [format %.1f [mean $loads]] [format %.1f [high $loads]] \
    [format %.1f [mean $slews]] [format %.1f [high $slews]] [format %.1f [low $slacks]] $tight $unconstrained]
}

# Power at TT on the workload activity
# The typical corner is a scene of its own. It is named before its Liberty files are read, which read_liberty needs,
# so the warning that they are not read yet is held back. Both SPEFs carry the same extraction, and the SS one
# serves it.
set tt_libs {}
foreach vt $vt_order { lappend tt_libs {*}[cell_libs TT $vt] }
lappend tt_libs {*}$macro_libs
suppress_message STA 1555
define_scene tt -liberty $tt_libs
unsuppress_message STA 1555
foreach lib $tt_libs { read_liberty -corner tt $lib }
read_spef -corner tt ${final}_ss.spef
read_vcd -scope adamite_fld_tb/dut $vcd
tee -quiet -variable annotation { report_activity_annotation }
tee -quiet -variable power_text { report_power -scene tt -digits 4 }

# Units by name, and cells without a unit in their name with the nearest register, memory or output that they feed
proc named_unit {inst} {
  set name [sta_name [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match HB*xp67_* $master]} { return "hold delay cells" }
  if {[string match ICG* $master]} { return "clock tree" }
  foreach pin {Y A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return "clock tree"
    }
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return $unit }
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return "top-level pipeline" }
  return ""
}

set unit_of {}
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock]} continue
  set unit [named_unit $inst]
  if {$unit eq ""} continue
  dict set unit_of [$inst getName] $unit
  if {$unit ni {"clock tree" "hold delay cells"}} { lappend queue $inst }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || [dict exists $unit_of [[$driver getInst] getName]]} continue
  dict set unit_of [[$driver getInst] getName] "top-level pipeline"
  lappend queue [$driver getInst]
}
set position 0
while {$position < [llength $queue]} {
  set inst [lindex $queue $position]
  incr position
  set unit [dict get $unit_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[dict exists $unit_of [$source getName]]} continue
    dict set unit_of [$source getName] $unit
    lappend queue $source
  }
}

set scene [sta::find_scene tt]
set unit_power {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "unattributed"}]
  lassign [sta::instance_power [get_cells [sta_name $name]] $scene] internal switching leakage total
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cells"}]
  dict set unit_power $unit count [expr {[dict exists $unit_power $unit count] ? \
    [dict get $unit_power $unit count] + 1 : 1}]
  foreach field [list $kind leakage] value [list $total $leakage] {
    set sum [expr {[dict exists $unit_power $unit $field] ? [dict get $unit_power $unit $field] : 0.0}]
    dict set unit_power $unit $field [expr {$sum + $value}]
  }
}
set unit_rows {}
dict for {unit fields} $unit_power {
  set macro [expr {[dict exists $fields macro] ? [dict get $fields macro] * 1e3 : 0.0}]
  set cells [expr {[dict exists $fields cells] ? [dict get $fields cells] * 1e3 : 0.0}]
  lappend unit_rows [list $unit [dict get $fields count] [format %.3f $macro] [format %.3f $cells] \
    [format %.3f [expr {[dict get $fields leakage] * 1e3}]] [format %.3f [expr {$macro + $cells}]]]
}
set unit_rows [lsort -real -decreasing -index 5 $unit_rows]
set totals {}
foreach column {1 2 3 4 5} {
  lappend totals [format [expr {$column == 1 ? "%d" : "%.3f"}] [tcl::mathop::+ {*}[lmap row $unit_rows { lindex $row $column }]]]
}
lappend unit_rows [list total {*}$totals]

# Report
print_table "Hold delay cells by endpoint class" $hold_header $hold_table
print_table "Memory inputs with delay cells" [list memory inputs {*}[concat {*}[lmap corner $corners {
  list ${corner}_bypassed_worst_ps ${corner}_skew_mean_ps ${corner}_skew_max_ps }]]] [lsort $memory_rows]
puts "Delay cells by the classes that they serve: [join [lmap {classes count} $cells_by_class { \
  string cat $classes " " $count }] {, }]"
print_table "Clock tree cells by level and size" {level cell count fanout_mean pin_cap_mean_ff wire_cap_mean_ff
  load_max_ff span_mean_um span_max_um slew_mean_ps slew_max_ps} $tree_rows
print_table "Clock tree cells by size" {cell count fanout_mean load_mean_ff load_max_ff span_mean_um span_max_um
  slew_mean_ps slew_max_ps} [lsort -integer -decreasing -index 1 $size_rows]
print_table "Clock gates and their subtrees" {gates count sinks tree_cells BUFx24_load_mean_ff BUFx24_slew_max_ps
  cells} $gate_rows
puts "Tree cells behind clock gates: [join [lmap master [lsort [dict keys $gated_cells]] { \
  string cat $master " " [dict get $gated_cells $master] }] {, }]"
set insertion_rows {}
dict for {clock by_corner} $clock_figures {
  dict for {corner row} $by_corner {
    lassign $row count mean low high macro_low macro_high slew pin tree_pins sink_pins
    lappend insertion_rows [list $clock $corner $count [format %.1f $mean] [format %.1f $low] [format %.1f $high] \
      [format %.1f [expr {$high - $low}]] [format %.1f $macro_low] [format %.1f $macro_high] [format %.1f $slew]]
  }
}
print_table "Clock insertion by corner (registers, macros apart)" {clock corner registers mean_ps min_ps max_ps
  skew_ps macro_min_ps macro_max_ps worst_slew_ps} $insertion_rows
print_table "Data buffers by the step that placed them (setup slack at SS; tight is under 50 ps)" {size origin
  count span_mean_um span_max_um fanout_mean load_mean_ff load_max_ff slew_mean_ps slew_max_ps slack_worst_ps
  tight unconstrained} $buffer_rows
puts "Buffers on nets without a setup check, by source: [join [lmap {source count} $unconstrained_sources { \
  string cat $source " " $count }] {, }]"
puts "\nActivity annotation at TT\n$annotation"
puts "\nPower at TT\n$power_text"
print_table "Power by unit at TT (mW)" {unit instances macros cells leakage total} $unit_rows
