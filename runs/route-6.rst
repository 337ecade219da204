route-6: the release run of the base revision, from an empty build folder
=========================================================================

Route-6 is the first run of ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build
folder, at commit cceceba on eight threads. It carries the clock-tree changes of runs/cts-2.rst (BUFx24 memory clock
buffers three quarters of the way to their pins, drivers over 58 ps sized up) and the repair stage's 15 ps setup and
10% slew margins. Its SDC also drove the clock pins with a BUFx12f, which signoff rejected (below). The RTL is the
frozen 49c64ef. Stage times: synthesis 126 s, global placement 597 s, clock tree 175 s, global route 1,245 s, detailed
route 1,702 s, repair 868 s, finishing 243 s, views about 3 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - core_clk skew at SS / FF after the tree (estimate)
     - 73.3 / 42.8 ps
     - 73.3 / 42.8 ps
   * - worst clock-tree slew at SS after the tree (estimate)
     - 99.9 ps
     - 88.4 ps
   * - setup WNS after global-route repair (estimate)
     - -1.6 ps
     - -2.0 ps
   * - router violations after detailed route
     - 0
     - 0
   * - setup WNS, TNS extracted at SS before repair
     - -55.8 ps, -1.55 ns
     - -55.2 ps, -1.33 ns
   * - after the repair stage
     - -1.7 ps, 10 slew pins
     - +13.3 ps, 0 slew pins, hold +2.9 ps at FF
   * - cells placed (SLVT share)
     - 72,006 (13.5%)
     - 71,985 (13.5%)

The repair stage added 1 cell, resized 2 and swapped 227 to another threshold voltage, rerouted 766 nets and left 0
router violations::

   == repaired, rerouted, extracted
   worst slack max 13.3
   max_slew violators: 0
   cells added 1, resized 2, threshold voltage swapped 227, with new connections 57
   nets rerouted 766, router violations left 0

``signoff run`` in full (within make signoff, recorded) gave::

   PASS  slack        42 of 42 items passed
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 77.841 ps (at most 60), u_maint.g_bank[1].u_sequencer.g_hold[1].held_word[54]$_DFF_P_/CLK; 16 of 8060 pins over
   FAIL  sdc          21 of 23 items passed
           fail driver/func: core_clk, fab_clk: driven by BUFx12f_ASAP7_75t_L, and the specification has BUFx4_ASAP7_75t_R
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL adamite_fld (not signed off): 26 passed; failed: sdc; open: clocks

Setup, hold, data slew, equivalence, rtl, DRC, LVS, IR drop (1.78% VDD, 1.74% VSS, an estimate), mutants and the
bench all pass. An earlier start of the same sign-off step had failed the slack and electrical checks only because
their pending rows were still listed with nothing failing under them; the rows were removed and make signoff was
started again on the same build folder, where every stage was found up to date. The BUFx12f clock-pin driver was
taken out of the SDC afterwards (commit bebf824), and ``signoff run --record`` was repeated on route-6's layout from
a checkout of commit 4d6e9f7, which has the specification's BUFx4 driver again::

   PASS  slack        42 of 42 items passed
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 77.841 ps (at most 60), ...held_word[54]$_DFF_P_/CLK; 16 of 8060 pins over
   PASS  sdc          23 of 23 items passed
   SIGNOFF OPEN adamite_fld (not signed off): 27 passed; open: clocks

That run's figures are the ones in runs/signoff.csv (setup +13.2 ps, hold +2.9 ps). The layout itself was built with
the BUFx12f driver in the SDC, so route-6 is not a clean run of the release commit.

The project's checks: SLVT 13.5% of 71,985 cells, utilization and outline, floorplan and scan targets, port register
skew (worst +23.6 ps at SS, 601 registers), scan flush of all 17 chains and the four-state reset simulation pass. The
clock-tree check fails: 51 tree pins over 60 ps at SS, worst 105.6 ps at ``clkbuf_leaf_82_core_clk_regs/A``, and 37 at
FF. make signoff stopped the other checks of that step at the first failure, so port skew, scan flush and reset
simulation were run by hand on the same layout (make now runs every check of a step).

The ECO step of this run failed at once on the base's scan chains::

   Error: eco.tcl, 319 base scan chains are 428 to 493 flops long

A placement buffer in way 1 drives both the hit logic and the next flop's SI, and the patch moved it behind the new
hit gate, which cut the chain there. With that fixed, the ECO's detailed route on route-6 stopped at 14 markers
(runs/eco-1.rst), so the ECO revision has no layout and its sign-off could not run.
