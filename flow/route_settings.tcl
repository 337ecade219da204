# Adamite-FLD settings of the stages after placement

# Clock tree
set clock_wire_layer M5
# Clock wire resistance (kohm/um) and capacitance (fF/um) of the tree stage, fitted to the extracted clock nets of
# route-2 (runs/correlation-1.rst)
set cts_clock_wire_rc {0.0250 0.1886}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_macro_buffer BUFx24_ASAP7_75t_L
set cts_gate_cell ICGx4_ASAP7_75t_L
set cts_cluster_size 24
set cts_cluster_um 30
set cts_buffer_distance_um 40
set cts_slew_target_ps 58
# Clock nets are mended against a lower target, since the placement estimate read 11 ps under the extracted slew
# at the worst tree pin of route-7.
set cts_mend_target_ps 50
set cts_mend_passes 3
set cts_move_um 6
# A tree buffer is sized down where every load stays within this slew at SS in the estimate, 13 ps under the 55 ps
# aimed for after extraction, so that the ECO can hang a flop on a frozen leaf.
set tree_down_slew_ps 42
# The scan_en tree's buffers are sized down to this slew at SS, half the data limit.
set scan_enable_slew_ps 160

# Memory clock offsets (ps): the hold slack aimed for at each memory's worst input at FF, and the setup slack kept
# at its worst input at SS
set memory_hold_target_ps 10
set memory_setup_reserve_ps 5

# Scan order by clock leaf
# Chain ends count as port registers, so they go on ungated leaves within this much of the mean arrival.
set scan_end_skew_ps 15
# A hop between leaves costs hold at FF: each ps of skew into the later branch weighs like this much wire.
set scan_skew_weight_um 10.0
# The SDC's early and late derate, which hold sees on both branches below the net where two leaves part
set scan_clock_derate 0.05

# Hold repair after the tree (ps)
set hold_margin_ps 10
set hold_buffer_pct 40
# The platform bars every *xp* cell, the kit's delay cells among them; hold repair takes them back.
set hold_cells {*/HB*xp67_ASAP7_75t_*}

# Routing
set max_wire_um 100
# The global-route estimate reads long nets' slew low, so the global-route repair keeps this margin (%).
set global_slew_margin_pct 20
set route_iterations 64

# Finishing
# The filler placer matches each gap to the threshold voltage of its neighbours, so every flavour needs fillers.
set fill_cells {}
foreach vt {L R SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_L]
