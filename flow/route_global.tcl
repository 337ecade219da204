# Global route, repair on its parasitics, and antennas
source flow/load.tcl
source flow/clock_report.tcl
read_db $out/6_cts.odb
set_flow_parasitics
set_wire_rc -clock -layer $clock_wire_layer
# Pins, rails and the SRAM pin edges lie on M1 to M4, so only those layers keep the placement's reserve. Above M4
# the reserve pushed nets round the crowded east strip: in the first clock-tree trial, gated clock nets of the
# pending window came back 250 to 430 um long for loads spread over 130 um.
set_global_routing_layer_adjustment M5-M7 0.10
set_flow_dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints

# No overflow is accepted on any layer, so the router stops with an error rather than leave one.
set_placement_padding -global -left $place_pad_left -right $place_pad_right
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/7_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_1_groute_first
report_clock_tree $out/7_1_groute_clock.rpt

# Repair on global-route parasitics
# Long nets get buffers whatever their estimated slew: in the first routed run a 105 um net behind one BUFx6f read
# 480 ps of slew after extraction while the route estimate had passed it. At 50 um the limit placed 3,461 repeaters
# (3.6% of the design area) where most nets needed none, and at 100 um 251. With 100 um alone, extraction then found
# 95 pins over the slew limit, and the repair stage's buffers for them crowded its reroute (route-15). The slew
# margin buffers the nets near the limit here instead, which left 31 such pins (route-18, runs/route-15.rst).
repair_design -max_wire_length $max_wire_um -slew_margin $global_slew_margin_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/7_1_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_pct -max_passes $repair_passes
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
set_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/7_1_congestion_timing.rpt

# Antennas
# The ASAP7 technology LEF states no antenna rules and the library has no diode, so both steps find nothing
# here today. They stay so that a rule added to the LEF is not passed over.
repair_antennas -iterations 3
check_antennas -report_file $out/7_1_antennas.rpt
check_placement -verbose

global_connect
estimate_parasitics -global_routing
report_stage 7_1_groute
report_wire_length -global_route -summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner $report_corner \
  > $out/7_1_groute_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -corner ff \
  >> $out/7_1_groute_paths.rpt
write_guides $out/7_1_groute.guide
write_db $out/7_1_groute.odb
