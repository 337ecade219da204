# SLVT share of the standard cells in a netlist (.v) or a database (.odb); run under openroad with CHECK_INPUT set
set limit_pct 25
set path $::env(CHECK_INPUT)
set counts {L 0 R 0 SL 0}

if {[file extension $path] eq ".v"} {
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*\w+_ASAP7_75t_(L|R|SL)\s} $line -> vt]} { dict incr counts $vt }
  }
  close $file
} else {
  read_db $path
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} { error "no standard cells in $path" }
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT share: %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d), limit %d%%" $share $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL: SLVT share over the limit"
  exit 1
}
puts "PASS: SLVT share"
