# Memory clock offsets, sourced by the clock-tree stage once the tree stands

# A memory asks 50 ps of hold at every input, and the SDC adds 8 ps of uncertainty, while most of its inputs come
# from a register through a few gates. A memory has one clock pin, so one offset serves all of its inputs: its
# clock buffer is fed from a net higher up the tree, which clocks the memory earlier than the registers that drive
# it. The offset at FF is what the worst hold input of the memory needs, and at SS it is that times the ratio of the
# tree path's delays at SS and FF. It is capped by the setup slack of the memory's worst setup input at SS. Inputs
# that still miss hold get delay cells in the repair that follows.

sta::worst_slack_cmd max
proc memory_clock_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}

proc memory_input_slacks {macro} {
  set hold 1e9
  set setup 1e9
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

# Nets above a macro's clock buffer, nearest first, each with its driver's output pin
proc feeds_above {buffer} {
  set feeds {}
  set net [[$buffer findITerm A] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend feeds [list $net "[$inst getName]/Y"]
    set net [[$inst findITerm A] getNet]
  }
  return $feeds
}

set memory_schedule {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set clock_iterm ""
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_iterm $iterm }
  }
  set buffer [[[$clock_iterm getNet] getFirstOutput] getInst]
  set clock_pin "[$macro getName]/[[$clock_iterm getMTerm] getName]"
  lassign [memory_input_slacks $macro] hold setup
  set at_ss [memory_clock_arrival $clock_pin ss]
  set at_ff [memory_clock_arrival $clock_pin ff]
  set ratio [expr {$at_ss / $at_ff}]
  set need_ff [expr {max(0.0, $memory_hold_target_ps - $hold)}]
  set need_ss [expr {$need_ff * $ratio}]
  set cap_ss [expr {max(0.0, $setup - $memory_setup_reserve_ps)}]

  # The feed whose offset comes nearest the need within the cap
  set feeds [feeds_above $buffer]
  lassign [lindex $feeds 0] feed_net feed_pin
  set base [memory_clock_arrival $feed_pin ss]
  set chosen [lindex $feeds 0]
  set offset 0.0
  foreach feed [lrange $feeds 1 end] {
    lassign $feed net pin
    set early [expr {$base - [memory_clock_arrival $pin ss]}]
    if {$early > $cap_ss} break
    if {abs($early - $need_ss) < abs($offset - $need_ss)} {
      set chosen $feed
      set offset $early
    }
  }
  set input [$buffer findITerm A]
  if {[lindex $chosen 0] ne $feed_net} {
    $input disconnect
    $input connect [lindex $chosen 0]
  }
  lappend memory_schedule [list [$macro getName] $hold $setup $ratio $need_ss $cap_ss $offset]
}
estimate_parasitics -placement

puts [format "%-48s %8s %8s %6s %8s %8s %8s %8s %8s %8s" memory "hold ff" "setup ss" ratio "need ss" "cap ss" \
  "offset" "at ss" "hold ff" "setup ss"]
foreach row $memory_schedule {
  lassign $row name hold setup ratio need cap offset
  set macro [$block findInst $name]
  lassign [memory_input_slacks $macro] hold_after setup_after
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set at_ss [memory_clock_arrival "$name/[[$iterm getMTerm] getName]" ss]
    }
  }
  puts [format "%-48s %8.1f %8.1f %6.2f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name $hold $setup $ratio $need $cap \
    $offset $at_ss $hold_after $setup_after]
}
