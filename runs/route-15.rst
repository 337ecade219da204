route-15: repeaters, the scan enable tree and leakage
=====================================================

Release 1.0's breakdown (runs/breakdown-1.rst) found that length, not timing, placed most of its data buffers: 2,497
of 3,545 BUFx16f, BUFx6f and BUFx4f were repeaters for the global-route stage's 50 um wire limit, and 388 BUFx16f
drove ``scan_en``. These trials take both down at their cause and then work leakage back where setup allows. All of
them start from release 1.0's placement, as cts-3 and route-14 did.

Wire limit at global route
--------------------------

The limit went in after route-1, where a 105 um net behind one BUFx6f read 480 ps of slew after extraction while
the global-route estimate had passed it. Since route-8 the repair stage reads slew on the extracted wires and
splits or buffers the nets over 90% of the limit, so the length limit is only a guard. On route-14's tree the stage
found 2,837 nets over 50 um and gave them 3,461 repeaters (3.6% of the design area), and the resizer itself warned
that a limit under 151 um makes wires slower::

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [INFO RSZ-0037] Found 2837 long wires.
   [INFO RSZ-0038] Inserted 3461 buffers in 2837 nets.

The global-route stage was run again on route-14's tree stage database with the limit at 100 um (route-15a) and
without one (route-15b), three threads each. The worst endpoints of both are the bank 0 refresh queue keys, the
paths that release 1.0's ECO also found tightest:

.. list-table::
   :header-rows: 1

   * - end of global route
     - repeaters
     - setup WNS / TNS
     - hold WNS
     - cells
     - design area (um2)
   * - route-14, 50 um
     - 3,461 in 2,837 nets
     - -1.2 ps / -2.4 ps
     - +10.0 ps
     - about 70,200
     - 16,549
   * - route-15a, 100 um
     - 248 in 237 nets
     - -8.7 ps / -118 ps
     - +8.4 ps
     - 66,994
     - 16,057
   * - route-15b, no limit
     - 11 in 6 nets
     - -8.2 ps / -100 ps
     - +8.4 ps
     - 66,742
     - 15,987

The flow takes 100 um, which still buffers nets of route-1's length and leaves the rest to the extracted repair.
Setup before detailed routing is about 8 ps worse, and the repair on extracted parasitics recovers it (below).

Scan enable tree
----------------

The placement's electrical repair sizes each buffer that it inserts for the library's target slew, about 40 ps,
so the ``scan_en`` tree had BUFx16f at 22 loads each. The enable is held constant in both modes and its paths are
not timed, so only the slew limit applies. The tree stage now sizes the tree's buffers down from the port, each to
the smallest size whose loads stay within 160 ps at SS in the estimate, half the 320 ps limit. On release 1.0's
placement (trial e5 of the tree stage, four threads)::

   Scan enable buffers sized down: {BUFx16f to BUFx4} 213 {BUFx16f to BUFx3} 140 {BUFx16f to BUFx2} 6
     {BUFx16f to BUFx4f} 2 {BUFx16f to BUFx5} 16 {BUFx16f to BUFx6f} 2

The stage ends at 15,880 um2 of design area against e4's 15,965, with the same setup (-0.6 ps), hold (+1.4 ps) and
1,048 hold cells, since nothing timed changes.

Leakage by threshold voltage
----------------------------

Most cells have far more setup slack than their threshold voltage needs. On route-14's routed and extracted database
(-40.6 ps before its repair), 59,820 of 67,165 cell outputs had over 50 ps of slack. The last sizing stage now steps
combinational cells to the next slower threshold voltage (SLVT to LVT, LVT to RVT) in rounds, from 300 ps of slack
down to 60 ps, and takes back any cell whose outputs then keep less than 60 ps at SS or whose nets go over 256 ps
of slew. A change of threshold voltage keeps the footprint and the wires, so nothing is rerouted.

The first version read the timer after each batch of changes without reading the extraction again. Its last round,
taken back whole, left the design at -668.6 ps, and the same database read -40.6 ps again once the SPEF was read
anew. A change of master leaves the timer with stale parasitics on the cell's nets, so the step now reads the
extraction again after every batch. On route-14's database, two threads, 21 minutes::

   leakage: floor 300 ps, 1068 cells stepped, 1 of them returned, setup -40.6 ps
   leakage: floor 200 ps, 2980 cells stepped, 8 of them returned, setup -40.6 ps
   leakage: floor 150 ps, 3254 cells stepped, 21 of them returned, setup -40.6 ps
   leakage: floor 100 ps, 4163 cells stepped, 323 of them returned, setup -40.6 ps
   leakage: floor 80 ps, 2691 cells stepped, 964 of them returned, setup -40.6 ps
   leakage: floor 60 ps, 2202 cells stepped, 1772 of them returned, setup -40.6 ps

13,269 cells kept the slower threshold voltage, and the SLVT cells fell from 9,624 to 5,537. OpenROAD's power report
at SS with its default activity gives the combinational cells 146 mW before and 139 mW after, with their leakage
from 0.70 to 0.44 mW. These are not sign-off's figures, which are at TT on the workload.

The 60 ps of room covers the gates that the ECO adds to a base path and what its reroute took in eco-7 (15.9 ps).
Hold only gains from a slower cell.

Power estimate before routing
-----------------------------

To judge the power goal before any run reached sign-off, OpenROAD's power report at SS was read on the global-route
databases of release 1.0 (rebuilt) and route-15, with the scan and reset inputs held still and the default activity
elsewhere. The standard cells came to 90.6 and 83.7 mW: combinational -9.1%, clock -22%, and sequential +11%. The
sequential rise is in the flops' clock and output power, from the slower clock edges of the sized-down tree and the
longer scan hop wires of the ordered chains (30.2 to 39.2 mm, runs/cts-3.rst). Scaled group by group onto release
1.0's sign-off figures at TT, this gives about 32.3 mW before the leakage step, an estimate only.

Route-15
--------

Route-15 is the flow of ff1f8b4 (the tree stage of trial e5, the 100 um limit and the leakage step) from release
1.0's placement in a folder of its own, six threads. At the end of global routing it has 251 repeaters in 241 nets,
113 hold cells added there, setup -9.1 ps (TNS -84 ps), hold +9.9 ps, 66,956 cells, 15,969 um2 of design area and no
overflow. Detailed routing ended with 0 violations in 40 minutes. The extraction read -75.9 ps (TNS -5.68 ns)
against route-14's -40.6 ps, with ``u_pending_window.equal1_q[6]`` worst; we did not trace the difference. The repair
stage took it to +15.1 ps on its own estimate with 277 cells resized, 274 of them to a faster threshold voltage, and
2 hold cells. Its reroute stopped once on a pin without access (DRT-1231) and ran again, as in route-13.

That second run did not converge. Extraction had found 95 pins over the 320 ps slew limit, up to 354 ps (route-14
had 13), on long nets that the 100 um limit no longer buffers, and the stage's electrical repair put 40 buffers
into 28 of them, most in the request band between the macro rows. The reroute held 5 to 8 markers up to its 40th
iteration and then rose to 222, mostly M2 end-of-line keep-outs (159) around x = 80 to 99 um, y = 140 to 149 um,
under way 1's bank 0 macro, where broadcast nets of 30 to 50 loads from the pending window's compare logic run::

   violation type: Lef58EolKeepOut
           srcs: net:net1463 net:net1458
           bbox = (89.3570, 142.9740) - (89.3830, 142.9920) on Layer M2
   route round 1: 222 markers

The second round stopped on two new pins without access, and route-15 was stopped in the stage's third run. The
wire limit moved the slew repair from before routing, where a buffer is placed freely, to the routed database, where
each buffer lands in a crowded row and its reroute disturbs its neighbours.

Route-16, the release run
-------------------------

Route-16 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder at bb9847a
(ff1f8b4's flow), eight threads, started before route-15 had reached its repair stage. Synthesis to the end of
detailed routing repeated route-15 to the figure: the tree stage's sizing, 251 repeaters in 241 nets and 113 hold cells at global
route, -9.1 ps and +9.9 ps there, 0 router violations, -75.9 ps extracted, and the repair's 274 threshold-voltage
steps to +15.1 ps. Its reroute then followed route-15's markers (6 up to the 40th iteration, 32, then 272 at the
49th). It was stopped in the repair stage at 18:31, since it could no longer reach sign-off, and release 1.1 has no
run. Six and eight threads gave the same result through the first repair.

Route-17 and route-18
---------------------

Two changes were tried from route-15's tree stage database, six threads each, to keep the slew repair ahead of
routing. Route-17 lowers the wire limit to 75 um. Route-18 keeps 100 um and gives the global-route stage's electrical
repair a 20% slew margin, so that nets close to the limit in the global-route estimate are buffered there. Against
route-15 and route-14:

.. list-table::
   :header-rows: 1

   * - run
     - repeaters at global route
     - global route setup / hold
     - design area (um2)
     - extracted setup WNS / TNS
     - pins over the slew limit, extracted
     - repair buffers
     - markers after the reroute's first round
   * - route-14, 50 um
     - 3,461 in 2,837 nets
     - -1.2 / +10.0 ps
     - 16,549
     - -40.6 ps / -2.49 ns
     - 13
     - 4 in 3 nets
     - 1
   * - route-15, 100 um
     - 251 in 241 nets
     - -9.1 / +9.9 ps
     - 15,969
     - -75.9 ps / -5.68 ns
     - 95
     - 40 in 28 nets
     - 222
   * - route-17, 75 um
     - 950 in 879 nets
     - -2.0 / +9.0 ps
     - 16,105
     - -87.5 ps / -2.61 ns
     - 71
     - 23 in 14 nets
     - 142
   * - route-18, 100 um, 20% slew margin
     - 303 in 267 nets
     - -9.5 / +10.0 ps
     - 15,973
     - -68.3 ps / -3.16 ns
     - 31
     - 16 in 11 nets
     - 50

Every one of these reroutes, route-14's too, keeps a few markers (1 to 8) through its first 40 iterations, where
release 1.0's repair stage cleared 1,242 to 0 by its 19th. Release 1.0's reroute took up 323 nets. The persistent
markers were not located, so the cause is open. It came with the new tree stage (route-14 has the
release's wire limit), and the extra buffers of the slew repair make it worse. The flow takes route-18's slew margin,
which left the fewest markers of the runs with the 100 um limit. Route-18's second round, with the cells beside
the markers moved, ended with 50 markers again. Route-17 was stopped in its second round and route-18 in its third,
so none of these runs has reached the last stages or sign-off.
