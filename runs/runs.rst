Implementation runs
===================

Every run is at 833 ps on ``core_clk``, at the SS corner with 5% OCV, 10% on the typical-only SRAM views, scan flops
and clock gates in place. Timing before the clock tree uses ideal clocks. Overflow is from the trial global route that
``make flow-report`` runs on the placed database, and for the routed runs from their own global route. Timing of
the routed runs is from extracted parasitics, and their DRC figure is the router's marker count (sign-off's deck
passed both). The pictures ``adamite_fld_place.png`` and ``adamite_fld_congestion.png`` are written by
``flow/pictures.py`` from the last run's report (``make flow-report``) and show place-4. ``adamite_fld_layout.png``
is the final layout of route-27 (release 1.1, the same as route-23's and route-26's), and
``adamite_fld_layout_route-12.png`` that of route-12 (release 1.0, the same as route-11b's). Both show the macros by
way and bank, the way channels, the cell density and the pins by edge, and both are written by
``flow/layout_dump.tcl`` and ``flow/layout_picture.py`` (``make flow-picture``). Route-5 to route-27 have the same
floorplan.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells after synthesis
     - cells placed
     - design area (um2)
   * - synth-1
     - first full RTL, ``IT_ENTRIES`` = 128
     - synthesis
     -
     -
     -
     -
     -
     - 75,203
     -
     -
   * - place-1
     - ``IT_ENTRIES`` = 64
     - detailed placement
     - -172.8
     - -50.6
     - +0.3
     - 0
     - not run
     - 64,142
     - 67,128
     - 15,616 (57%)
   * - place-2
     - place-1 with the P4 window compare and the other path fixes
     - detailed placement
     - -129.8
     - -2.0
     - -0.9
     - 0
     - not run
     - 65,827
     - 66,237
     - 15,662 (56%)
   * - place-3
     - place-2 with the parity and window offer paths reworked; setup repair at placement
     - detailed placement
     - -6.3
     - -0.04
     - 0.0
     - 0
     - not run
     - 64,940
     - 65,243
     - 15,591 (56%)
   * - place-4
     - place-3; constant buffers removed after synthesis, tie cells beside their loads
     - detailed placement
     - -1.5
     - -0.005
     - 0.0
     - 0
     - not run
     - 63,067
     - 63,657
     - 15,550 (56%)
   * - cts-trial-1
     - place-1
     - clock tree, global route (stopped)
     - -71.1 after the tree, -671.4 after global route
     - -34.1, -269.2
     - -1.9, -366.2
     - 0
     - not run
     - 64,142
     - 73,445 after the tree
     - 16,328 (60%)
   * - route-1
     - place-4 RTL, clock tree cts-1b
     - GDS, sign-off run
     - -123.7
     - -56.2
     - -32.5 (FF); -133.7 in shift
     - 0
     - 0 (router)
     - 63,067
     - 73,009
     - 16,593 (60%)
   * - route-2
     - 49c64ef, one choose gate per way
     - GDS, sign-off run
     - -68.0
     - -6.66
     - +0.6
     - 0
     - 0 (router)
     - 63,628
     - 75,339
     - 16,984 (61%)
   * - route-3
     - 49c64ef; ``synth -nofsm``, clock gates ICGx4, delay cells for hold
     - extracted final database (no sign-off run)
     - -53.3
     - -3.65
     - -6.8
     - 0
     - 0 (router)
     - 64,524
     - 71,974
     - 16,898 (61%)
   * - route-4
     - route-3 with repeaters on clock nets over 40 um after the tree
     - clock tree (stopped)
     - -5.0 (tree stage)
     - -0.05
     - -16.5 (tree stage)
     -
     -
     - 64,524
     -
     - 16,349 (59%)
   * - route-5
     - 49c64ef; new power grid, tree buffers 40 um apart, macro clock buffers halfway along their feeds
     - GDS and a whole sign-off run (``SIGNOFF FAIL``: record; open slack, clocks, electrical), after the fourth repair attempt
     - -1.7 (-55.8 before the repair)
     - -0.002
     - +3.3
     - 0
     - 0
     - 64,514
     - 72,006
     - 16,917 (61%)
   * - route-6
     - 49c64ef; commit cceceba from an empty build folder (make signoff); tree driver sizing, BUFx24 memory clock buffers, repair margins 15 ps and 10% slew
     - GDS, views, whole sign-off run (``SIGNOFF OPEN`` at 4d6e9f7: clocks)
     - +13.2 (-55.2 before the repair)
     - 0.0
     - +2.9
     - 0
     - 0
     - 64,514
     - 71,985
     - 16,917 (61%)
   * - route-7
     - 49c64ef; make signoff from an empty build folder at cf8db9a, repair stage rerun at 461f9d1 after three
       failures (runs/route-7.rst); BUFx4 clock-port driver
     - GDS, views, whole sign-off run (``SIGNOFF FAIL``: slack; open: clocks)
     - -2.8 (-44.4 before the repair)
     - -0.003
     - +4.6
     - 0
     - 0
     - 64,514
     - 72,001
     - 16,921 (61%)
   * - route-8
     - 49c64ef; make signoff from an empty build folder at 9e23404 (clock-tree mend, sizing stage), repair stage
       rerun at 4766cf1 and 21c970f after two failures on markers around hold buffers (runs/route-8.rst)
     - GDS, views, whole sign-off run (``SIGNOFF FAIL``: hold -0.22 ps, data slew 320.5 ps at FF on 3 pins)
     - +13.3 (-62.9 before the repair)
     - 0
     - -0.2
     - 0
     - 0
     - 64,514
     - 71,950
     - 16,919 (61%)
   * - route-9
     - 49c64ef; make signoff from an empty build folder at 1ac2fb6, repair stage at 4431cf5 (slew split, hold steps
       in the sizing stage), rerun at 0b9b465 and 74e6c10 (runs/route-9.rst)
     - repair stage, stopped at 1 router marker through every round (M3 spacing to a VDD via stack)
     - -51.9 before the repair
     - -1.99 before the repair
     - -3.8 before the repair
     - 0
     - 1
     - 64,514
     -
     -
   * - route-8b
     - 49c64ef; route-8's repaired database, sizing stage and later at 59299ef (runs/route-9.rst)
     - GDS, views, whole sign-off run (``SIGNOFF PASS`` for adamite_fld; the project's clock-tree slew check fails)
     - +8.3 (+13.3 before the sizing stage)
     - 0
     - +0.9
     - 0
     - 0
     - 64,514
     - 71,951
     - 16,919 (61%)
   * - route-10
     - 49c64ef; make signoff from an empty build folder at 1b0f6d9 (threshold-voltage swaps keep their wires in the
       repair stage) (runs/route-10.rst)
     - GDS, views, whole sign-off run (``SIGNOFF PASS`` for adamite_fld; the project's clock-tree slew check fails)
     - +4.8 (-62.9 before the repair)
     - 0
     - +1.4
     - 0
     - 0
     - 64,514
     - 71,951
     - 16,919 (61%)
   * - route-11
     - 49c64ef; make signoff from an empty build folder at 81b4491 (tree built against the fitted clock wire)
       (runs/route-11.rst)
     - GDS, views, whole sign-off run (``SIGNOFF PASS`` for adamite_fld; the project's port register skew check
       fails, -30.9 ps at SS on 2 scan chain ends)
     - +7.9 (-45.4 before the repair)
     - 0
     - +0.8
     - 0
     - 0
     - 64,514
     - 72,199
     - 16,949 (61%)
   * - route-11b
     - 49c64ef; route-11's repaired database, sizing stage and later at 774cce0 (clock delay buffers at early port
       registers) (runs/route-11.rst)
     - GDS, views, whole sign-off run (``SIGNOFF PASS`` for adamite_fld; every project check passes)
     - +7.9
     - 0
     - +0.8
     - 0
     - 0
     - 64,514
     - 72,202
     - 16,950 (61%)
   * - eco-1
     - ECO patch on route-5 and route-6
     - ECO detailed route, stopped at 12 to 14 markers (attempts 1 to 7); routed clean from attempt 9, ECO timing
       stage stopped at 4 markers
     - -80.9 before the ECO timing stage (attempt 9)
     - -26.1
     - -1.5
     -
     - 0 (patch), 4 (timing stage)
     -
     - 26 cells added, 0 moved
     -
   * - eco-2
     - ECO patch and timing stage on route-6 and route-7, by hand (runs/eco-1.rst, second series)
     - route-6: timing stage routed clean, extracted; route-7: patch and timing stage routed clean, extracted
     - -6.3 (route-6), +1.3 (route-7)
     - -0.012 (route-6), 0 (route-7)
     - +2.9 (route-6), +3.6 (route-7)
     -
     - 0
     -
     - 26 cells added, 0 moved
     -
   * - eco-3
     - ECO patch and timing stage on route-8 through ``make eco-views`` (runs/eco-1.rst)
     - patch routed clean; timing stage stopped at 8 markers after five rounds
     - -86.0 after the patch's route, -7.6 after sizing (estimate)
     -
     - +2.1 (touched paths)
     -
     - 0 (patch), 8 (timing stage)
     -
     - 28 cells added, 0 moved
     -
   * - eco-4
     - ECO patch and timing stage on route-8b through ``make signoff`` with the ECO's steps (runs/eco-1.rst)
     - patch routed clean; timing stage stopped in its second round at the same 4 markers as eco-3
     - -86.0 after the patch's route, -7.6 after sizing (estimate)
     -
     -
     -
     - 0 (patch), 4 (timing stage)
     -
     - 28 cells added, 0 moved
     -
   * - eco-5
     - ECO patch and timing stage of 18412e1 on route-8b, by hand, then the finishing stage (runs/eco-1.rst)
     - patch and timing stage routed clean in their first route; extracted
     - -9.8 (-3.6 in the timing stage's estimate)
     - -0.31
     - +2.1
     -
     - 0
     -
     - 28 cells added and 4 delay cells, 0 moved
     -
   * - eco-6
     - ECO steps of make signoff on route-11b, patch stage of 7a2076f (runs/eco-1.rst)
     - ECO GDS, views, project checks (all pass), whole sign-off run (``SIGNOFF OPEN``: slack)
     - -3.2 (+4.9 in the timing stage's estimate)
     - -0.023
     - +0.5
     - 0
     - 0
     -
     - 29 cells and 3 delay cells added, 0 moved; 72,234 placed
     -
   * - eco-7
     - ECO steps on a copy of route-11b at ce61490 (timing target +10 ps, hold by threshold voltage first)
     - ECO finishing stage; stopped
     - -4.7 (+11.2 in the timing stage's estimate)
     - -0.083
     - +1.4
     - 0
     - 0
     -
     - 29 cells and 2 delay cells added, 0 moved
     -
   * - eco-8
     - ECO steps on a copy of route-11b at 9d1176c with the timing stage's reroute clearance at 0 um, by hand
       (runs/eco-1.rst)
     - ECO finishing stage; stopped
     - -6.0 on one memory write-data pin behind a hold delay cell (+4.9 in the estimate; refresh queue keys +6.5)
     - -0.006
     - +1.0
     - 0
     - 0
     -
     - 29 cells and 3 delay cells added, 0 moved
     -
   * - eco-9
     - ECO timing stage and later of bdf89d3 on eco-8's routed patch, on a copy of route-11b (runs/eco-1.rst)
     - ECO GDS, views, project checks (all pass), whole sign-off run (``SIGNOFF PASS``)
     - +4.9
     - 0
     - +1.4
     - 0
     - 0
     -
     - 29 cells and 1 delay cell added, 0 moved; 72,226 placed
     -
   * - route-12
     - 49c64ef; ``make signoff`` from an empty build folder, started at 3f9646c, ECO steps at 054a3a8 (runs/route-12.rst)
     - GDS, views, project checks (all pass), whole sign-off run (``SIGNOFF PASS``); release 1.0
     - +7.9
     - 0
     - +0.8
     - 0
     - 0
     - 64,514
     - 72,202
     - 16,950 (61%)
   * - route-12 ECO
     - ECO steps of route-12's ``make signoff`` (runs/route-12.rst)
     - ECO GDS, views, project checks (all pass), whole sign-off run (``SIGNOFF PASS``)
     - +4.9
     - 0
     - +1.4
     - 0
     - 0
     -
     - 29 cells and 1 delay cell added, 0 moved; 72,226 placed
     - 16,954 (61%)
   * - cts-3 t1
     - 49c64ef; release 1.0's tree stage on its rebuilt placement, to the tree (runs/cts-3.rst)
     - clock tree, before its repair
     - -73.5
     - -13.0
     - -78.4
     -
     -
     - 64,514
     -
     - 16,046 (58%)
   * - cts-3 t3
     - t1 with ``-root_buf BUFx8``: 43 BUFx24 instead of 731, skew 145.7 ps at SS (not taken)
     - clock tree, before its repair
     - -120.6
     - -22.1
     - -88.6
     -
     -
     - 64,514
     -
     - 15,872 (57%)
   * - cts-3 d1 to d3
     - a tree builder of our own, 8 or 12 drivers a level; 774 to 980 buffers, mean 380 to 386 ps and skew 98 to
       114 ps at SS, a gated tree pin at 161 ps (not taken)
     - clock tree, before its repair
     - -78.6 to -82.8
     - -2.2 to -4.4
     - -80.4 to -88.3
     -
     -
     - 64,514
     -
     - 15,717 to 15,725 (57%)
   * - cts-3 e1
     - t1 with the estimate after the mending and the scan order by leaf
     - clock tree with its repair and placement; 1,163 hold cells at the stage
     - -0.8
     - -0.002
     - +2.8
     -
     -
     - 64,514
     -
     - 16,168 (58%)
   * - cts-3 e2
     - e1 with the memory clock offsets (the issued-counter memory 43.4 ps early at SS)
     - clock tree with its repair and placement; 1,102 hold cells at the stage
     - -0.8
     - -0.002
     - +2.8
     -
     -
     - 64,514
     -
     - 16,161 (58%)
   * - cts-3 e4
     - e2 with every tree buffer sized down to its loads, BUFx8 the smallest (710 BUFx24 fewer)
     - clock tree with its repair and placement; 1,048 hold cells at the stage
     - -0.6
     - -0.001
     - +1.4
     -
     -
     - 64,514
     -
     - 15,965 (58%)
   * - route-13
     - 49c64ef; cts-3 e2's tree stage, then the release flow, from release 1.0's placement in a folder of its own, eight
       threads (runs/cts-3.rst); 1,101 hold delay cells and 742 BUFx24 after the tree
     - detailed route and extraction (figures, before the repair; -3.8 ps, +10.0 ps and 16,743 um2 at global route);
       the repair stage stopped once on a pin without access, and its second run was stopped to free the machine
     - -52.8
     - -1.883
     - -8.8
     - 0
     - 0
     - 64,514
     -
     - 16,743 (61%) at global route
   * - route-14
     - 49c64ef; the tree stage of 0867bd2 (cts-3 e4), then the release flow, from release 1.0's placement, four threads
       (runs/cts-3.rst); 1,101 hold delay cells and 33 BUFx24 at global route
     - detailed route and extraction (figures, before the repair; -1.2 ps, +10.0 ps and 16,549 um2 at global route)
     - -40.6
     - -2.494
     - +1.4
     - 0
     - 0
     - 64,514
     -
     - 16,549 (60%) at global route
   * - cts-3 e5
     - e4 with the ``scan_en`` tree's buffers sized down to 160 ps at SS (379 BUFx16f to BUFx2 to BUFx6f;
       runs/route-15.rst)
     - clock tree with its repair and placement; 1,048 hold cells at the stage
     - -0.6
     - -0.001
     - +1.4
     -
     -
     - 64,514
     -
     - 15,880 (57%)
   * - route-15a
     - 49c64ef; route-14's tree stage, global-route stage alone with the wire limit at 100 um, three threads
       (runs/route-15.rst); 248 repeaters in 237 nets instead of 3,461 in 2,837
     - global route
     - -8.7
     - -0.118
     - +8.4
     - 0
     -
     - 64,514
     - 66,994
     - 16,057 (58%)
   * - route-15b
     - as route-15a without a wire limit; 11 repeaters in 6 nets
     - global route
     - -8.2
     - -0.100
     - +8.4
     - 0
     -
     - 64,514
     - 66,742
     - 15,987 (58%)
   * - route-15
     - 49c64ef; the flow of ff1f8b4 (cts-3 e5's tree stage, 100 um wire limit, the leakage step) from release 1.0's
       placement, six threads (runs/route-15.rst); 251 repeaters and 113 hold cells at global route
     - repair stage: its reroute stopped on pins without access twice, after 222 markers in its first round, and
       was stopped in its third run (figures are the extraction's, before the repair; -9.1 ps, +9.9 ps at global
       route)
     - -75.9
     - -5.683
     - -3.0
     - 0
     - 0 after detailed route, 222 in the repair's reroute
     - 64,514
     - 66,956 at global route
     - 15,969 (58%) at global route
   * - route-16
     - 49c64ef; ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at bb9847a, eight threads, the release
       1.1 attempt
     - repeated route-15 to the first repair; stopped in the repair stage's reroute (32, then 272 markers) when it
       could no longer reach sign-off
     - -75.9
     - -5.683
     - -3.0
     - 0
     - 0 after detailed route
     - 64,514
     - 66,956 at global route
     - 15,969 (58%) at global route
   * - route-17
     - 49c64ef; route-15's tree stage, then the flow with a 75 um wire limit, six threads (runs/route-15.rst); 950
       repeaters and 81 hold cells at global route (-2.0 ps, +9.0 ps there)
     - repair stage: 142 markers after the reroute's first round, stopped in its second (figures are the
       extraction's, before the repair)
     - -87.5
     - -2.610
     -
     - 0
     - 0 after detailed route, 142 in the repair's reroute
     - 64,514
     - 67,608 at global route
     - 16,105 (58%) at global route
   * - route-18
     - 49c64ef; route-15's tree stage, then the flow with the 100 um limit and a 20% slew margin at global route, six
       threads (runs/route-15.rst); 303 repeaters and 83 hold cells at global route (-9.5 ps, +10.0 ps there)
     - repair stage: stopped once on a pin without access, then 50 markers after each of the reroute's first two
       rounds, stopped in its third (figures are the extraction's, before the repair)
     - -68.3
     - -3.163
     -
     - 0
     - 0 after detailed route, 50 in the repair's reroute
     - 64,514
     - 66,975 at global route
     - 15,973 (58%) at global route
   * - route-19
     - 49c64ef; route-18's routed database through the repair stage of c421dc0 (every net routed again along its
       guides) and the sizing and finishing stages of 004f41f, six threads, by hand (runs/route-19.rst)
     - finishing stage, project clock checks (port register skew fails: 2 registers at +30.5 ps), sign-off's
       placement, routing, timing, power and goal checks (setup fails by 0.8 ps, power goal missed)
     - -0.8
     - -0.001
     - +0.5
     - 0
     - 0 after the repair stage's reroute (6 iterations), 0 after the sizing stage's
     - 64,514
     - 66,994
     - 15,976 (58%)
   * - route-19b
     - route-19's repaired database through the sizing stage of 5d43a80 and the finishing stage, by hand
       (runs/route-19.rst)
     - finishing stage (flow's extraction only)
     - -7.4
     - -0.013
     - +0.5
     - 0
     - 0
     - 64,514
     -
     -
   * - eco-10
     - ECO stages of c421dc0 on route-19's final database, by hand (runs/route-19.rst)
     - ECO finishing stage (flow's extraction only)
     - -8.4
     - -0.244
     - -0.1
     - 0
     - 0
     -
     - 24 cells and 4 delay cells added, 0 moved
     -
   * - route-20
     - 49c64ef; ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at 5d43a80, eight threads
       (runs/route-19.rst)
     - stopped in the sizing stage; tree stage database byte-identical to route-18's, repair stage equal to
       route-19's (figures are the repair stage's extraction)
     - -27.4
     - -0.062
     - -0.4
     - 0
     - 0 after the repair stage's reroute
     - 64,514
     -
     - 15,976 (58%)
   * - route-21
     - 49c64ef; route-18's routed database through the repair stage with a 25 ps aim and buffering (47e3d71), the
       sizing stage of 47e3d71 (run twice, the first stopped on a pin without access) and the finishing stage, six
       threads, by hand (runs/route-19.rst)
     - finishing stage, project clock checks (all pass), sign-off's timing, clock, power and goal checks
     - +0.9
     - 0
     - -0.1
     - 0
     - 0 after the repair stage's reroute, 0 after the sizing stage's
     - 64,514
     -
     -
   * - route-21b
     - route-21 with every rerouted net taking its last guides back where they reach its pins, by hand
       (runs/route-19.rst); not taken
     - repair stage (figures are the extraction after its reroute)
     - -22.9
     - -0.107
     -
     - 0
     - 0 after the repair stage's reroute
     - 64,514
     -
     -

   * - route-22
     - 47e3d71, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, eight threads (runs/route-19.rst)
     - stopped in the sizing stage's second run by the end of the session; repair stage equal to route-21's (figures
       are the repair stage's extraction)
     - -6.9
     - -0.013
     - -3.8
     - 0
     - 0 after the repair stage's reroute
     - 64,514
     -
     -
   * - route-21c
     - route-21's repaired database through the sizing stage of ccd0abf (hold steps at the launching flop, 2 ps
       margin), by hand (runs/route-23.rst)
     - sizing stage, stopped by the out-of-memory killer in its second detailed route (figures are the stage's
       estimate before its reroute)
     - +6.4
     -
     - +2.0
     -
     -
     -
     -
     -
   * - eco-11
     - ECO stages of 676583a on route-21's final database, by hand (runs/route-23.rst)
     - ECO finishing stage (flow's extraction only)
     - -10.4
     - -0.306
     - -0.4
     - 0
     - 0
     -
     - 24 cells and 3 delay cells added, 0 moved
     -
   * - synth-2
     - the flow's synthesis with XNOR2xp5 and XOR2xp5 allowed, a trial (runs/route-23.rst)
     - synthesis; stopped in floorplanning
     -
     -
     -
     -
     -
     - 64,504 (8,261.7 um2 of cells against 8,649.5)
     -
     -
   * - route-23
     - route-18's routed database through the repair, sizing and finishing stages of e963840 (half-size hash cells,
       hold steps at the launching flop), six threads, by hand (runs/route-23.rst)
     - finishing stage, sign-off's timing, clock, power and goal checks
     - +2.6
     - 0
     - +2.2
     - 0
     - 0 after the repair stage's reroute, 0 after the sizing stage's
     - 64,514
     -
     -
   * - eco-12
     - ECO stages of e963840 on route-23's final database, by hand (runs/route-23.rst)
     - ECO finishing stage (flow's extraction only)
     - +2.5
     - 0
     - +1.4
     - 0
     - 0
     -
     - 24 cells added, 0 moved
     -
   * - route-24
     - 676583a, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, eight threads (runs/route-23.rst)
     - stopped in the global-route stage for the hold steps' setup check (e963840)
     -
     -
     -
     -
     -
     - 64,514
     -
     -
   * - route-25
     - e963840, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, eight threads (runs/route-23.rst)
     - stopped in the repair stage for the pending list (f2e303e); tree stage and routed databases byte-identical to
       route-18's
     - -68.3 (routed, before repair)
     -
     -
     -
     -
     - 64,514
     -
     -
   * - route-26
     - f2e303e, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, eight threads (runs/route-23.rst)
     - ``SIGNOFF PASS`` adamite_fld; ECO steps stopped by the session's end, run again in the same folder:
       ``SIGNOFF PASS`` adamite_fld_eco (+2.5 ps, hold +1.4 ps, 24 cells added, 0 moved)
     - +2.6
     - 0
     - +2.2
     - 0
     - 0 after the repair stage's reroute, 0 after the sizing stage's
     - 64,514
     - 66,997
     - 15,854 (57%)
   * - route-27
     - 4ee09b5 (the flow of f2e303e), ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, eight threads,
       release 1.1 (runs/route-23.rst)
     - ``SIGNOFF PASS`` adamite_fld and adamite_fld_eco (+2.5 ps, hold +1.4 ps, 24 cells added, 0 moved); final
       databases of both revisions byte-identical to route-26's
     - +2.6
     - 0
     - +2.2
     - 0
     - 0 after the repair stage's reroute, 0 after the sizing stage's
     - 64,514
     - 66,997
     - 15,854 (57%)

Cells placed exclude the tap and end cells (4,494 up to place-4); for the routed runs they are sign-off's count,
without taps and fill. The design area counts standard cells and macros.
