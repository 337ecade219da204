route-7: the release run at the current flow, and the repair stage's reroute
============================================================================

Route-7 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder, on eight
threads, with the specification's BUFx4 driver on the clock ports (route-6 had a BUFx12f there). The RTL is the
frozen 49c64ef. The first run started at cf8db9a. The stages up to detailed routing ran once; the repair stage on
extracted parasitics failed three times, and each fix was committed and ``make signoff`` run again in the same
folder, which reran the repair stage and everything after it, since no earlier stage's inputs had changed. The
layout comes from the fourth run, at 461f9d1.

Stage times of the first run: synthesis 136 s, global placement 568 s, detailed placement 63 s, clock tree 207 s,
global route 1,343 s, detailed route 1,645 s, extraction 48 s.

Repair stage, first run (cf8db9a)
---------------------------------

The detailed route after the repair stopped in its first iteration::

   [ERROR DRT-1231] Pin u_pending_window.g_entry\[10\].key2\[1\]$_DFF_P_/SE does not have access point

The stage then routed that net again in the same session, as it had been written to. The second route reported no
markers, but the finishing stage found the database without wires::

   [INFO RCX-0045] Extract 72735 nets, 22426 rsegs, 22426 caps, 9591 ccs
   Error: final.tcl, 18 71656 signal nets have no routed wire

A detailed route that stops has already taken the wires of every net out of the database, so the session cannot
go on after it. The stage now writes the nets of such pins to ``7_3_repair_blocked.txt`` and fails, and make runs
it again (at most twice more) with those nets routed anew. The repair before the route is the same in every run at
a fixed thread count, so the second run meets the same cells.

Repair stage, second and third runs (81e8259, 8e8e3db)
------------------------------------------------------

The second run routed past the blocked pin and ended with one marker after 64 iterations::

   violation type: Short
       srcs: net:_003585_ net:net13555
       bbox = (137.2990, 51.7860) - (137.3720, 51.8040) on Layer M2

``net13555`` is the output of a buffer that the repair stage inserted between two OA22x2 gates in the east strip.
The stage now ends the route in rounds, as the ECO does (flow/reroute.tcl): the nets at each marker and every net
with a wire within 2 um of it lose their wires and are routed again, globally and then in detail. Two such rounds
(239 and 222 nets) left the same short, and so did two more whose window grew by 2 um a round (549 and 947 nets),
so the short did not come from crowded tracks.

Repair stage, fourth run (461f9d1)
----------------------------------

The buffer had been legalized into a gap between two OA22x2 gates with the flow's one free site on either side.
New buffers of the repair stage now keep three free sites on either side. The fourth run stopped on the same
blocked pin in its first pass, and the second pass routed with 0 markers after the first round.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-7
   * - setup WNS, TNS extracted at SS before repair
     - -55.2 ps, -1.33 ns
     - -44.4 ps, -1.44 ns
   * - after the repair stage (flow's extraction)
     - +13.3 ps, 0 slew pins, hold +2.9 ps at FF
     - -2.8 ps on one endpoint (``u_hash_reply.tuple_q[71]``), 0 slew pins, hold +4.6 ps at FF
   * - repair
     - 1 cell added, 2 resized, 227 threshold-voltage swaps, 766 nets rerouted
     - 5 cells added, 1 resized, 256 threshold-voltage swaps, 1,069 nets rerouted

Sign-off
--------

``signoff run --record`` of the fourth run gives ``SIGNOFF FAIL``, 26 checks passed, slack failed and clocks open::

   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.002843 ns (at least 0), p0_request_q[240]$_DFF_P_/QN to u_hash_reply.tuple_q[71]$_DFF_P_/D; 1 of 16952 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 77.23 ps (at most 60), u_maint.g_bank[1].u_sequencer.g_hold[1].held_word[54]$_DFF_P_/CLK; 16 of 8060 pins over

Every other check passes: equivalence, the rtl comparison, crossings, DRC, LVS, the grid and static IR drop, data
slew, the bench, coverage, mutants, gate-level simulation and the goals. The project's own checks pass except the
clock-tree slew: scan flush of all 17 chains, four-state reset simulation, port register skew (22.4 ps against
30 ps), SLVT share (13.5% of 72,001 cells), utilization and outline, floorplan and scan targets. The clock-tree
check finds 61 tree pins over 60 ps at SS (worst 100.0 ps at ``clkbuf_leaf_82_core_clk_regs/A``) and 32 at FF.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-6 (SDC with a BUFx12f clock driver)
     - route-7
   * - setup at SS, hold at FF
     - +13.2 ps, +2.9 ps
     - -2.8 ps on one endpoint, +4.6 ps
   * - clock-pin slew at TT
     - 77.8 ps on 16 pins
     - 77.2 ps on 16 pins
   * - core_clk mean arrival at SS, skew
     - 340.9 ps
     - 340.8 ps, 62.7 ps
   * - static IR drop (estimate)
     - 1.78%
     - 1.78%
   * - cells placed, SLVT
     - 71,985, 13.5%
     - 72,001, 13.5%

The setup miss is the P1 endpoint compare of the reply hash. Every cell of the path is SLVT already, and its last
gate, an AND3x1, drives 10.6 fF of wire to the register. The repair stage sizes before its own reroute and has no
pass after it, so what the reroute takes back stays. The next step is a last sizing pass on the routed, extracted
database, with the room check and local reroute that the ECO's timing stage has (flow/eco_timing.tcl). A trial of
that sizing loop on route-7's final database, with the fillers removed and the extracted parasitics, sized three
cells of the path where they fit in place (AND3x1 to AND3x2, AO221x1 to AO221x2, INVx2 to INVx3) and took the worst
path from -2.8 to +4.9 ps in that estimate; it was not rerouted or extracted again. The miss stands in
signoff/pending with its figure, as does the clock slew.
