# Adamite-FLD functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Clock slew at every pin of both trees, which the tree is built to meet at SS
set_max_transition -clock_path 60 [get_clocks {core_clk fab_clk}]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM views are typical only, so they take 10% both ways at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# West edge requests
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 333 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_edge -max 333 [get_ports req_ready]
set_output_delay {*}$core_edge -min 0 [get_ports req_ready]

# East edge results
set_output_delay {*}$core_edge -max 417 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_data[*]}]

# South edge credit returns
set fab_edge [at_mean_arrival fab_clk]
set_input_delay {*}$fab_edge -max 450 [get_ports {crd_valid crd_data[*]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {crd_valid crd_data[*]}]
set_output_delay {*}$fab_edge -max 450 [get_ports crd_ready]
set_output_delay {*}$fab_edge -min 0 [get_ports crd_ready]

# North edge scan ports, chains 0 to 15 on core_clk and chain 16 on fab_clk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max 333 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 333 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fab_edge -max 333 [get_ports {scan_in[16]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fab_edge -max 333 [get_ports {scan_out[16]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[16]}]

# Resets
# Both resets assert asynchronously and are released through reset synchronizers, so each port is bounded to one
# core period instead of a budget, and hold is not checked on it.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Credit FIFO and reset handshake crossings
# Every bit that crosses between core_clk and fab_clk enters the first stage of a two-flop synchronizer. The bound
# keeps the bits of a Gray pointer within one core period of each other, and hold has no meaning between the clocks.
set sync_inputs [get_pins {*_sync.stage1_q*/D}]
set_max_delay 833 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs
# The FIFO words are written on fab_clk and read on core_clk only after the write pointer has passed the
# synchronizer, so they are bounded like the pointer and carry no hold check.
set fifo_words [get_cells {u_credit_fifo.entry_q*}]
set_max_delay 833 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
