route-9: slew split and hold steps after extraction, and a repair stage stopped by one marker
=============================================================================================

Route-9 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder, on eight
threads, started at 1ac2fb6. Before its repair stage began, the clone took commit 4431cf5, which adds two steps for
the misses of route-8. Stage times: synthesis 125 s, detailed placement 65 s, clock tree 336 s, global route 1,357 s,
extraction 47 s. The clock-tree database is the same file as route-8's (same checksum), but the global-route database
is not, so route-9's routed layout is a different one from route-8's (see Why route-8 and route-9 differ, below).

Data slew at FF
---------------

Route-8's three pins over 320 ps at FF are loads of one net, ``net9905``: a BUFx16f (``max_length9924``) at
(10, 100) um that drives the A2 inputs of 82 AO21x1 gates spread over x = 7 to 24 um and y = 73 to 115 um, with
23.5 fF of wire. Its output slew is 24 ps at SS and 16 ps at FF, so the far pins' slew is the wire's. It grows from SS
to FF because the loads' input capacitance does (26.7 fF at SS, 44.8 fF at FF for the 82 pins). In route-8's routed
and extracted layout, before the repair stage, the far pins read 296.2 ps at SS and 313.9 ps at FF, both over the
stage's 10% margin (288 ps), yet ``repair_design -slew_margin 10`` left the net as it was, since it buffers by its
own estimate of the wire.

The repair stage now reads the pins over 90% of the limit at any corner from the timer on the extracted wires, and
the driver of each such net gets a twin on the same inputs, which takes the half of the loads that lies farther from
it and stands in their middle (``split_slow_nets`` in flow/sizing.tcl). The sizing stage runs the same step over 98%
of the limit, for a net that the repair's reroute takes over. In route-9's repair it split ``net9905`` alone (41 loads
moved to ``slew_split_1``).

Hold at FF
----------

Route-8's one hold miss, ``p5_key_reply_q[49]/SI`` at -0.22 ps, was +0.5 ps before the repair's reroute. The sizing
stage now works hold misses off by slower threshold voltage with a 1 ps margin: a swap keeps the footprint and the
wires, so nothing is rerouted and the extracted figure stands. On route-8's repaired database it made five swaps
(``place3399``, the BUFx5 in front of that scan input, among them) and took hold from -0.2 to +0.9 ps at FF, with
setup unchanged at +13.3 ps.

The repair stage
----------------

Extracted before repair: setup -51.9 ps at SS (TNS -1.99 ns), hold -3.8 ps at FF, 19 pins over 320 ps (route-8: -62.9
ps, -1.74 ns, -3.4 ps). repair_design added 4 buffers, the slew step split one net, the setup repair made 297
threshold-voltage swaps and one larger size, and hold took 9 threshold-voltage steps on 6 endpoints and one buffer.
The detailed route then ended its 64 iterations with one marker, and no round of rerouting cleared it::

   violation type: Metal Spacing
       srcs: net:_026663_ net:VDD
       bbox = (118.6050, 147.6730) - (118.6200, 147.6740) on Layer M3

``_026663_`` is a two-pin net of 0.4 um between ``_079098_`` (NAND2x1, Y) and ``_079099_`` (OA211x2, B). Neither cell
changed its connections or its place in the stage, so the net is not among the nets that the stage takes up itself,
and yet it lost its route-stage wire. The incremental global route takes up the nets of every cell whose master
changes while it is open: on route-9's routed database, swapping ``_079098_`` to LVT and back to RVT inside
``global_route -start_incremental`` and ``-end_incremental`` left ``_026663_`` without its wire and with a guide, while
the OA211's output net kept its wire. So every threshold-voltage swap of the stage reroutes the cell's nets, although
the footprint and pins stay (in route-8 the stage routed 1,065 nets again for 149 cells with new connections). In the routed layout the net ran on M2 with an M3 jog at x = 118.701 um. The marker sits at the end of
an M3 fill shape of a VDD via stack of the grid (118.515 to 118.605 um at y = 147.69 um). In the repair's last
round the net ran on M2 alone, from 118.773 to 119.151 um, and the router still reported the marker at the same
place.

Three runs of the stage were made, each restarting ``make signoff`` in the same folder:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - result
   * - 4431cf5
     - three rounds of rerouting around the markers
     - 1 marker after every round (132, 307 and 549 nets routed again)
   * - 0b9b465
     - from the second round the cells beside a marker move one site, four rounds
     - both cells moved one site; 1 marker at the same place after every round
   * - 74e6c10
     - cells go back to their place before the stage, else a further site away from the marker each round, five
       rounds
     - the moves went one site out and back; 1 marker at the same place after every round

So route-9 has no repaired layout and stopped at the repair stage. Making the threshold-voltage swaps outside the
incremental global route (as the sizing stage and the ECO already do), so that only the nets whose connections or
cells changed are routed again, is the next change to the stage; it was not tried.

Route-8b: route-8 with the new sizing stage
-------------------------------------------

To see the two new steps on a whole layout, route-8's repaired database (copied with its build folder up to the
repair stage) was taken through ``make`` from the sizing stage on, with flow/route_size.tcl and flow/sizing.tcl of
commit 59299ef and everything else at route-8's commit 21c970f, on 14 threads (sign-off on 8). The stages before it are route-8's,
so route-8b is not a clean run either.

The sizing stage found nothing to size (setup +13.3 ps), made the five hold swaps above, split ``net9905`` (41 loads
to ``slew_split_1``, a BUFx16f_ASAP7_75t_SL) and routed the twin and 115 nets again, clean after the first round.
``make signoff`` with the base's steps then gave, in ``signoff run --record``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS adamite_fld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` failed only on the project's clock-tree check, whose tree is route-8's (5 tree pins over 60 ps at
SS, up to 65.8 ps, and 2 at FF; runs/cts-2.rst). Every other project check passed: port register skew (27.1 ps at SS),
scan flush of all 17 chains, four-state reset simulation, SLVT share, utilization and outline, floorplan and scan
targets.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, or the project's own check)
     - route-8
     - route-8b
   * - setup at SS, hold at FF
     - +13.3 ps, -0.22 ps on one endpoint
     - +8.3 ps (``u_hash_reply.tuple_q[127]``), +0.9 ps
   * - data slew
     - 320.5 ps at FF on 3 pins
     - met
   * - clock-pin slew at TT
     - 42.5 ps
     - 42.5 ps
   * - clock-tree slew at SS (own check)
     - 65.8 ps, 5 pins over
     - 65.8 ps, 5 pins over
   * - port register skew at SS (own check)
     - 27.1 ps
     - 27.1 ps
   * - static IR drop (estimate), power (estimate)
     - 1.78%, 120.7 mW
     - 1.74% VDD, 1.78% VSS, 120.7 mW
   * - cells placed, SLVT
     - 71,950, 13.7%
     - 71,951, 13.7%

The split cost 5 ps of setup on the reply hash's endpoint compare, whose broadcast net it is, and left 8.3 ps. Setup,
hold and every path through a memory rest on the memories' typical-only views and are estimates. The ECO's steps on
route-8b repeated route-8's ECO to the same four router markers after the timing stage's first round, and were
stopped (runs/eco-1.rst).

Why route-8 and route-9 differ
------------------------------

No input of the stages up to extraction changed between the two runs. From route-8's start (9e23404) to route-9's
(1ac2fb6), and on to the commits that route-9's clone took before its repair stage (4431cf5 to 74e6c10), ``git diff
-- flow constraints rtl`` touches flow/eco.tcl, flow/eco_timing.tcl, flow/reroute.tcl, flow/route_repair.tcl,
flow/route_size.tcl, flow/sizing.tcl and the repair stage's input list in flow/flow.mk, and only the repair, sizing and
ECO stages read those. The RTL, both SDC files and the scripts from synthesis to extraction, with the settings,
platform, load and clock report files that they source, are the same files. So every stage stamp up to extraction had
the same hashed content in both runs, and changed inputs cannot explain a difference there.

Yet the two runs parted in the global-route stage, whose output database differs while its input does not. Route-10
then ran from an empty build folder with the same inputs up to extraction (1b0f6d9 differs from 9e23404 only in the
scripts above) and gave route-8's figures before the repair exactly, as route-12 later gave route-11's (-45.4 ps, 856
threshold-voltage swaps kept, 323 nets routed again):

.. list-table::
   :header-rows: 1

   * - run
     - commit at the global route
     - extracted before the repair: setup at SS, TNS, hold at FF
   * - route-8
     - 9e23404
     - -62.9 ps, -1.74 ns, -3.4 ps
   * - route-9
     - 1ac2fb6
     - -51.9 ps, -1.99 ns, -3.8 ps
   * - route-10
     - 1b0f6d9
     - -62.9 ps, -1.74 ns, -3.4 ps

So of the clean runs with matching inputs (route-8, route-9 and route-10, then route-11 and route-12), route-9 alone
did not repeat, and its departure came from the global-route stage and not from changed inputs. The later differences
have a second cause as well, because route-9's repair stage ran the scripts of 4431cf5 to 74e6c10 where route-8's ran
those of 9e23404 to 21c970f.

What the records cannot decide: the stage runs the global router, repair_design, repair_timing and detailed placement
on eight threads, and its log and databases are gone, so we cannot tell which step departed. Nor can we tell whether
the cause was the order of work among the threads or something outside the hashed inputs that no record keeps, such as
the OpenROAD build, the thread count that the stage got from FLOW_THREADS, or the platform files under $FLOW_HOME.
