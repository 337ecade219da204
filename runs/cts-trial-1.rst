cts-trial-1: first clock tree and global route
==============================================

The clock-tree and routing scripts were tried on a copy of the place-1 database (place-1 RTL, WNS -172.8 ps), to find
the classes of problem ahead of timing closure. Four threads, stopped at global route.

The first tree hung each SRAM clock pin straight on the nearest register leaf. Wires to the pins ran up to 58 um and the
macros were clocked 34 to 64 ps after the flop mean, which hold repair paid for with 7,298 buffers. The current
``flow/cts.tcl`` takes the macro pins off the net before the tree, builds the register tree with M5 clock wires, then
gives each macro its own buffer fed from one level above the nearest ungated leaf. ``6_cts_clock.rpt``::

   clock    corner  sinks   tree   latency      min      max   skew macro_min macro_max      slew
   core_clk ss       7699   2182     347.5    310.4    374.4   64.1     346.1     382.1     110.8
   core_clk ff       7699   2182     214.4    188.0    240.8   52.8     208.7     233.3      62.1
   fab_clk  ss        169     64      86.3     84.9     88.3    3.4       0.0       0.0      43.2

.. list-table::
   :header-rows: 1

   * - figure
     - first tree, after repair
     - current tree, after repair
     - current tree, global route
   * - WNS at SS (ps)
     - -93.6
     - -71.1
     - -671.4
   * - TNS at SS (ns)
     - -51.5
     - -34.1
     - -269.2
   * - hold WNS (ps)
     - -1.9
     - -1.9
     - -366.2
   * - hold buffers
     - 7,298
     - 5,052
     -
   * - cells (taps apart)
     - 75,743
     - 73,445
     -
   * - overflow
     -
     -
     - 0 on M2 to M7

Global route itself has no overflow, but the timing after it falls apart because the top nets of the 16 pending-window
gated subtrees come back from the router with routes of 420 to 434 um for a load 15 um away, 311 ps of delay and 766 ps
of slew, and a core_clk skew of about 300 ps. Moving clock routing to M5 to M7 did not change it. Both runs were stopped
before repair, which would only have added data buffers against a broken tree. The cause, a router detour or an
estimate artefact, is not found yet; detailed routing with extraction will tell.

Two further findings: the worst clock-pin slew at SS is 111 ps at a macro buffer, and sign-off holds clock-pin slew to
60 ps at the typical corner, which has not been measured; and hold repair places many buffers on scan inputs next to
flops on other leaves. Not run: detailed routing, fill, GDS, DRC and any sign-off check on layout.
