eco-1: the ECO on route-5 and route-6
=====================================

The ECO script (flow/eco.tcl) had been tried only on a copy of route-2, where it added 24 cells, moved none and routed
clean. On the new bases it ran through ``make eco-views`` five times on route-5's final database and three times on
route-6's: once as the release run's own ECO step, which still had the first script and stopped on the scan chains
like attempt 1, and twice by hand in the release checkout (attempts 6 and 7). None of the runs reached a routed ECO
layout.

.. list-table::
   :header-rows: 1

   * - base, attempt
     - change
     - result
   * - route-5, 1
     - none
     - ``base scan chains are 428 to 493 flops long``: a placement buffer of way 1 fed the hit logic and the next flop's
       SI, and the patch moved it behind the new hit gate
   * - route-5, 2
     - SI pins behind such a buffer stay on the match register
     - 30 cells added, 0 moved; the detailed route fell to 7 markers in five iterations and rose to 373 by the 64th,
       on the engine-select nets beside the control gates
   * - route-5, 3
     - two free sites on each side of every new cell
     - the same pattern, 12 markers after ten iterations and 67 at the end (stopped)
   * - route-5, 4
     - only the nets that lost their wires keep guides (the base guides of nets near the patch were kept before)
     - 13 markers after six iterations (stopped)
   * - route-5, 5
     - control gates moved to the nearest 5 um bin filled to at most 50%
     - 14 markers after six iterations (stopped)
   * - route-6, 6
     - detailed route in rounds of eight iterations, the nets under markers routed again after each round
     - 29 cells added, 0 moved; 14 markers after rounds 1, 2 and 3 (stopped)

   * - route-6, 7
     - the way gates go to open spots as well, three free sites beside every new cell
     - 26 cells added, 0 moved; 12 markers after the first round (stopped), at the control flop and in the channel of
       ways 2 and 3

The markers of the sixth attempt are M2 shorts and end-of-line keep-outs at the new cells, for example::

   violation type: Short
       srcs: net:net10081 inst:u_maint.match_direction_q$_SDFFE_PP0P_
       bbox = (52.1770, 52.5600) - (52.7450, 52.5780) on Layer M2
   violation type: Short
       srcs: net:_007829_ net:bank_read_data\[432\]
       bbox = (49.0060, 69.8400) - (49.2350, 69.8580) on Layer M2

The scan flops and several gates of the kit have pins and obstructions on M2, the layer that the base's routing
already fills over those sites. Routing the base nets under the markers again did not clear them, which points to pin
access: a new cell placed right against a base cell's pin leaves that pin no M2 access that misses the new cell's
shapes. The next attempt should clear M2 under each new cell before the route (rip up every base net with M2 wires
over the new cells' footprints) and keep the new cells at least one cell width away from base cells with M2 pins. The
ECO revision's sign-off configuration and every check that needs its layout stay open in signoff/pending.
