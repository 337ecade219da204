# Clock tree figures by corner: sink latency and skew, and the slew at every pin of the tree

# Every pin of a clock's tree from its port: buffer, inverter and gate inputs and outputs, and the sinks
proc clock_tree_pins {port} {
  set block [ord::get_db_block]
  set tree {}
  set sinks {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin"
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend tree $name
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend tree $name
        set output [$inst findITerm GCLK]
      } else {
        lappend sinks $name
        continue
      }
      lappend tree "[$inst getName]/[[$output getMTerm] getName]"
      lappend nets [$output getNet]
    }
  }
  return [list $tree $sinks]
}

# Largest slew of a pin at one corner, rise or fall
proc pin_slew {pin corner} {
  tee -quiet -variable text [list report_slews -scenes $corner [get_pins $pin]]
  set worst 0.0
  foreach {all value} [regexp -all -inline {:(-?[0-9.]+)} $text] { set worst [expr {max($worst, $value)}] }
  return $worst
}

# {clock {corner {count mean min max macro_min macro_max worst_slew worst_pin}}} in ps
proc measure_clock_trees {clocks} {
  set found {}
  set latencies [::clock_arrival::latencies]
  foreach clock $clocks {
    lassign [clock_tree_pins $clock] tree sinks
    foreach corner [sta::get_scenes] {
      set flop_times {}
      set macro_times {}
      if {[dict exists $latencies $clock]} {
        dict for {pin corners} [dict get $latencies $clock] {
          if {![dict exists $corners $corner]} continue
          set time [expr {[dict get $corners $corner] * 1e12}]
          if {[string match fake* [[[$pin instance] cell] name]]} {
            lappend macro_times $time
          } else {
            lappend flop_times $time
          }
        }
      }
      set worst_slew 0.0
      set worst_pin ""
      foreach pin [concat $tree $sinks] {
        set slew [pin_slew $pin $corner]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin $pin
        }
      }
      if {[llength $flop_times]} {
        set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
        set low [tcl::mathfunc::min {*}$flop_times]
        set high [tcl::mathfunc::max {*}$flop_times]
      } else {
        lassign {0 0 0} mean low high
      }
      set macro_low [expr {[llength $macro_times] ? [tcl::mathfunc::min {*}$macro_times] : 0}]
      set macro_high [expr {[llength $macro_times] ? [tcl::mathfunc::max {*}$macro_times] : 0}]
      dict set found $clock $corner [list [llength $flop_times] $mean $low $high $macro_low $macro_high \
        $worst_slew $worst_pin [llength $tree] [llength $sinks]]
    }
  }
  return $found
}

proc report_clock_tree {path} {
  set file [open $path w]
  set figures [measure_clock_trees {core_clk fab_clk}]
  puts $file [format "%-8s %-6s %6s %6s %9s %8s %8s %6s %9s %9s %9s  %s" clock corner sinks tree \
    latency min max skew macro_min macro_max slew "worst slew pin"]
  dict for {clock corners} $figures {
    dict for {corner row} $corners {
      lassign $row count mean low high macro_low macro_high slew pin tree_pins sink_pins
      puts $file [format "%-8s %-6s %6d %6d %9.1f %8.1f %8.1f %6.1f %9.1f %9.1f %9.1f  %s" $clock $corner $count \
        $tree_pins $mean $low $high [expr {$high - $low}] $macro_low $macro_high $slew $pin]
    }
  }
  close $file
  puts [exec cat $path]
  return $figures
}
