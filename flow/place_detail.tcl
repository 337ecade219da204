# Electrical repair and detailed placement
source flow/load.tcl
read_db $out/5_1_global.odb
read_flow_constraints
set_flow_parasitics
set_flow_dont_use

# One tie cell beside each constant pin, in place of synthesis's single tie cell of each kind
foreach tie [list $synth_tie_high $synth_tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

estimate_parasitics -placement
buffer_ports
repair_design
report_stage 5_2_repair

# Setup at the slow corner before legalization, so that the tree starts from a placement near its period
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_pct -max_passes $repair_passes
report_stage 5_2_timing

# The detailed placer takes a density-limited blockage for a full one and would empty the way channels, so
# their blockages turn soft once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] { $blockage setSoft }

set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage 5_2_place
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner $report_corner \
  > $out/5_2_place_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -corner $report_corner \
  >> $out/5_2_place_paths.rpt
write_db $out/5_2_place.odb
