# Detailed route
source flow/load.tcl
read_db $out/7_1_groute.odb
set_flow_parasitics

detailed_route -output_drc $out/7_2_route_drc.rpt \
  -droute_end_iter $route_iterations -save_guide_updates -verbose 1

# Antennas on the real wires; see the global route stage for why this finds nothing on ASAP7 today.
if {[repair_antennas -iterations 1]} {
  detailed_route -output_drc $out/7_2_route_drc.rpt \
    -droute_end_iter $route_iterations -save_guide_updates -verbose 1
}
check_antennas -report_file $out/7_2_antennas.rpt

write_db $out/7_2_route.odb
