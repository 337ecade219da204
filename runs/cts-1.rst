cts-1: clock tree and global route on place-4
=============================================

Three clock-tree runs and one global route on the place-4 database, eight threads for the tree and four for the route.

The first tree hung the ``issued`` register file on a ``fab_clk`` leaf, because ``flow/cts.tcl`` took the nearest
ungated leaf of any clock for each macro clock buffer. Setup repair then chased a crossing of the two clocks::

   Startpoint: u_work_counters.u_issued.u_macro (rising edge-triggered flip-flop clocked by fab_clk)
   Endpoint: p8_result_q[11]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
                               -722.62   slack (VIOLATED)

and strung fifteen ``rebuffer`` cells on the path. The script now walks each leaf up to its root port and takes only
``core_clk`` leaves. With that fixed (cts-1b below), the register tree carries five delay buffers ahead of its leaves,
which the tree builder adds to match the branches behind the 101 clock gates, and the spread of arrivals comes from the
gated branches. By group at SS, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - arrival (ps)
   * - ungated registers
     - 3,204
     - 393 to 446
   * - sequencer choose registers, each bank behind one gate
     - 448, 449
     - 361 to 449
   * - window key registers behind the maintenance unit's gate
     - 58
     - 346 to 374
   * - pending window entries
     - 125 each
     - 400 to 420
   * - load counters
     - 12 each
     - 398 to 411

The sequencer choose registers sit beside the four way channels of their bank, so one gate's branch spans the die.
``-balance_levels`` is obsolete in this OpenROAD version and changed nothing. Buffers every 30 um in place of 60
(cts-1c) made the skew and the slack worse, so the setting stayed at 60.

After global routing (0 overflow on every layer, 34.1% usage), the pending window's gated branches still come back
longer than placed. The top net of entry 9 reaches eight leaf buffers spread over 36 by 103 um in the crowded east
strip, and its route goes round over the macros, so its loads see 287 ps of slew (766 ps in the first trial, before
the M5 to M7 reserve was lowered to 0.10). ``7_1_groute_clock.rpt``, before repair::

   clock    corner  sinks   tree   latency      min      max   skew      slew  worst slew pin
   core_clk ss       7893   2864     417.4    314.4    517.4  202.9     286.8  clkbuf_3_5_0_u_pending_window.g_entry\[9\].entry_clk/A

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1a (fab_clk leaf)
     - cts-1b
     - cts-1c (30 um)
     - groute-1 (on cts-1b)
   * - WNS at SS after the tree, before repair (ps)
     - -967.7
     - -96.4
     - -135.6
     - -233.7
   * - WNS after repair (ps)
     - -769.1
     - -81.3
     - -104.9
     - -99.7
   * - TNS after repair (ns)
     - -112.0
     - -30.9
     - -40.9
     - -42.2
   * - hold WNS after repair (ps)
     - -22.6
     - +3.7
     - +5.3
     - -37.1
   * - hold buffers
     - 5,860
     - 5,871
     - not counted
     - 248 more
   * - core_clk skew at SS (ps)
     - 131.1
     - 131.1
     - 140.1
     - 202.9 (before repair)

The worst setup paths after the tree run from the hash unit's key registers through the refresh queue's duplicate
check into the queue slots (-80 to -100 ps), with 57 ps of skew against them, since the slot registers are behind a
gate and clocked early. Detailed routing starts from groute-1. Not done here: the split of the sequencer's choose
gate into one gate for each way channel, which would keep each branch local, and a placement region for the window.
