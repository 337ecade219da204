# Clock tree of the final layout in one mode; run under openroad with CHECK_FINAL (database and SPEF prefix)
# and CHECK_SDC set
source flow/load.tcl
source flow/clock_report.tcl
set final $::env(CHECK_FINAL)
set sdc $::env(CHECK_SDC)
set failures {}
set tree_pins {}

foreach path [list $final.odb $sdc {*}[lmap corner $corners { string cat ${final}_$corner.spef }]] {
  if {![file exists $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
}
read_db $final.odb
foreach corner $corners { read_spef -corner $corner ${final}_$corner.spef }
set ::clock_tree_built 1
read_sdc $sdc

# Every net of the trees must carry extracted parasitics
set tree_nets {}
foreach clock {core_clk fab_clk} {
  lassign [clock_tree_pins $clock] tree sinks
  if {![llength $tree]} { lappend failures "$clock has no clock tree" }
  # The database escapes the brackets in flat names and the timer's reports do not.
  foreach pin [concat $tree $sinks] { dict set tree_pins [string map {\\ {}} $pin] 1 }
  foreach pin $sinks { dict set tree_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1 }
}
tee -quiet -variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
  if {[dict exists $tree_nets [string trim $line]]} { lappend failures "clock net [string trim $line] has no parasitics" }
}

# Latency, skew and slew by corner
set report [file rootname $final]_clock_[file rootname [file tail $sdc]].rpt
set figures [report_clock_tree $report]
dict for {clock corners_found} $figures {
  dict for {corner row} $corners_found {
    lassign $row count mean low high
    if {$count == 0} { lappend failures "$clock reaches no register with a propagated latency at $corner" }
  }
}

# Slew limits of the SDC and the libraries, at every pin of the trees
foreach corner $corners {
  tee -quiet -variable violators [list report_check_types -max_slew -violators -max_count 1000000 -scenes $corner]
  foreach line [split $violators \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]
        && [dict exists $tree_pins $pin]} {
      lappend failures "$pin slew $slew ps over its limit of $limit ps at $corner"
    }
  }
}

foreach failure [lrange $failures 0 49] { puts "FAIL: $failure" }
if {[llength $failures]} {
  puts "FAIL: [llength $failures] clock tree problems with [file tail $sdc]"
  exit 1
}
puts "PASS: clock tree with [file tail $sdc], figures in $report"
