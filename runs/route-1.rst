route-1: first routed layout and first whole sign-off run
=========================================================

The groute-1 database (runs/cts-1.rst) was routed in detail with twelve threads, finished, streamed to GDS and given
to ``signoff run`` in full. This layout still has one choose gate per sequencer bank, so its RTL is the one before
commit 49c64ef. Detailed routing converged in seven passes and 20 minutes::

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

The finishing stage first stopped twice. The filler placer now matches each gap to the threshold voltage of its
neighbours (``DPL-0050 No fillers found for RVTN``), so fillers of every flavour are listed, and ``check_power_grid``
needs ``-dont_require_terminals`` because the block is fed at bump points rather than through pins.

Sign-off gave ``SIGNOFF FAIL`` with 21 checks passed. What failed, and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause and action
   * - slack
     - setup -123.7 ps at SS (1,116 endpoints, -56.2 ns); hold -32.5 ps at FF in func, -133.7 ps in shift
     - clock skew of 131 ps from the per-bank choose gate; fixed in the RTL by a gate per way. The shift misses are
       the FIFO words into core_clk registers, which the shift SDC now bounds as the functional one does.
   * - electrical
     - 389 pins over the 320 ps slew limit at SS, worst 481 ps
     - a 105 um net behind one BUFx6f, passed by the route estimate; global-route repair now buffers every net longer
       than 50 um.
   * - clocks
     - port register skew 101 ps at SS against 41.65 ps, 8 of 601 registers
     - the worst, ``u_maint.g_bank[1].u_sequencer.second_parity_q``, is clocked behind the bank's choose gate at 311
       ps against a mean of 412 ps. Which port path makes it a port register was not traced.
   * - ir
     - VDD 4.48%, VSS 6.57% against 3%, worst at the two register files on the south edge
     - the register files sit 34 um from the nearest VSS bump row and draw their supply through the 0.12 um M5
       straps; not changed in this session.
   * - crossings
     - two unlisted pointer bits
     - synthesis merges each Gray pointer's top bit with the binary count's; both names are now in the crossing entry.
   * - structure
     - eleven unread inputs
     - the reserved request flag bits; listed under ``[[allow]]`` with that reason.
   * - rtl
     - 565 registers differ from the RTL
     - the run compared the checkout's RTL, which already had the gate per way, with this older netlist. It is judged
       again on route-2.
   * - record
     - no row in runs/signoff.csv
     - written with ``--record`` once a layout of the current RTL has run.

Passed: lock, design, bench, coverage, mutants (29 of 30), gatesim, size, equiv, placement, macros, grid, routing,
power (119.9 mW at TT, of which 86.6 mW in the macros), lvs (metal traced to pins, as the kit has no deck), drc (60 of
300 windows, 49,943 markers in the 16 rules that stock blocks also break), parasitics, corners, sdc, constrained,
exceptions and goals. The project's own checks on the same netlist passed: the scan flush of all 17 chains and the
four-state reset simulation. The clock-tree check (``make check-clock-tree``) was not run on this layout.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
   * - placed cells (signoff, fill and taps apart)
     - 73,009
   * - cell area (um2)
     - 10,375
   * - utilization
     - 60.0%
   * - wire length (um), vias
     - 803,400, 961,309
   * - clock slew at TT (ps)
     - 49.4
   * - router violations
     - 0
