# Placement report: timing by stage, congestion from a trial global route, and the data for the pictures
source flow/load.tcl
read_db $out/5_2_place.odb
read_flow_constraints
set_flow_parasitics
estimate_parasitics -placement

set report $out/5_3_report.rpt
tee -quiet -file $report { report_worst_slack -max -digits 1 }
tee -quiet -append -file $report { report_tns -max -digits 1 }
tee -quiet -append -file $report { report_worst_slack -min -digits 1 }
tee -quiet -append -file $report { report_tns -min -digits 1 }
tee -quiet -append -file $report { report_check_types -max_slew -max_capacitance -max_fanout }
tee -quiet -append -file $report { report_design_area }
tee -quiet -append -file $report [list report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -format end -corner $report_corner]
tee -quiet -append -file $report [list report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -corner $report_corner]

# Trial global route, for congestion only
global_route -verbose -congestion_iterations 30 -congestion_report_file $out/5_3_congestion.rpt -allow_congestion
write_guides $out/5_3_route.guide
tee -quiet -append -file $report { report_wire_length -global_route -summary }

# Picture data: one rectangle a line, kind and box in microns
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set boxes [open $out/5_3_boxes.txt w]
proc emit {file kind box} {
  global dbu
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
emit $boxes die [$block getDieArea]
emit $boxes core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  emit $boxes $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] { emit $boxes blockage [$blockage getBBox] }
close $boxes

# Gcell grid and database unit of the guides, for the congestion picture
set grid [$block getGCellGrid]
set cells [open $out/5_3_gcells.txt w]
puts $cells "dbu $dbu"
puts $cells "x [lmap x [$grid getGridX] {expr {$x / $dbu}}] [expr {[[$block getDieArea] xMax] / $dbu}]"
puts $cells "y [lmap y [$grid getGridY] {expr {$y / $dbu}}] [expr {[[$block getDieArea] yMax] / $dbu}]"
close $cells
puts [exec cat $report]
