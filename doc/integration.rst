Adamite-FLD integration notes
=============================

Adamite-FLD is a hard block of the inline inspection processor, placed once for each 400GbE port pair. Every
``core_clk`` cycle it takes one 480-bit request from the parser on its west edge and returns a 96-bit result on its east
edge ten cycles later. Credit returns from the engine fabric enter on the south edge. The block ships in two revisions
with the same cell name (``adamite_fld``), outline, pins and power grid. The base revision is ``adamite_fld``. The ECO
revision ``adamite_fld_eco`` adds one configuration bit and is made by a script on the base revision's routed database,
so either one fits the same place in the chip. The behaviour at the ports is given in the Adamite-FLD interface
specification, and the floorplan, clocking and power grid in the Adamite-FLD plan.

Views
-----

Every view is built by make from a clean checkout with the installed tools. The base revision is built in
``build/adamite_fld`` and the ECO revision in ``build/adamite_fld_eco``, with the same file names in both.

.. csv-table::
   :header: view, file in the revision's build folder, base revision, ECO revision

   GDS, ``6_final.gds``, ``make flow-final``, ``make eco-final``
   "Verilog netlist, without fill and taps", ``6_final.v``, ``make flow-final``, ``make eco-final``
   LEF abstract, ``views/adamite_fld.lef``, ``make flow-views``, ``make eco-views``
   "Liberty at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)", "``views/adamite_fld_ss.lib``, ``views/adamite_fld_ff.lib``", ``make flow-views``, ``make eco-views``
   "SPEF at SS and FF", "``views/adamite_fld_ss.spef``, ``views/adamite_fld_ff.spef``", ``make flow-views``, ``make eco-views``
   "SDC, mode ``func``", ``views/adamite_fld.sdc``, ``make flow-views``, ``make eco-views``
   "SDC, mode ``shift``", ``constraints/adamite_fld_shift.sdc`` in the checkout, as committed, as committed

``make signoff`` builds both revisions to these views and runs the project's checks and ``signoff run`` on each.
``make eco-signoff`` does the same for the ECO revision alone, on an existing base.

Each Liberty model is written in a session that loads its corner alone, from the functional SDC with the input drivers
removed, so the chip adds its own drivers. Its arcs count from the clock pins and contain the clock tree, which the
models also give as minimum and maximum clock-tree paths, so the chip must not add the block's insertion delay again.
Only the functional mode has a timing model. The kit has one set of extraction rules, so both SPEF files hold the same
parasitics. For flat timing, the chip can read the netlist and the SPEF of the instance instead of the model.

The functional SDC view is the committed SDC read on the final layout and written out with each port's reference pin
resolved (see Port budgets). The committed SDC files source the sign-off installation's ``sdc.tcl`` for that step.

The GDS holds ``fakeram_256x64`` and ``fakeregfile_64x64`` as empty cells, because the kit's memories come with a LEF
and a typical Liberty view only. The chip's stream-out has to put the real memory layouts into those cells.

Pins
----

The floorplan stage places the pins on M4 at the west and east edges and on M5 at the north and south edges, at least
two tracks apart. It chooses each pin's place within the span of its edge, so the positions are read from the LEF. The
ECO keeps every pin in place and in order.

.. csv-table::
   :header: edge, layer, span, pins, count

   west, M4, whole edge, "``req_valid``, ``req_data[479:0]``, ``req_ready``", 482
   east, M4, whole edge, "``res_valid``, ``res_data[95:0]``", 97
   south, M5, "eastern half, x from 74.952 to 149.904 um", "``crd_valid``, ``crd_data[15:0]``, ``crd_ready``, ``fab_clk``, ``fab_rst_n``", 20
   north, M5, whole edge, "``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``", 37

The die is 149.904 by 194.4 um. The parser abuts on the west, so its pins should face the request pins of the LEF. The
abstract obstructs M1 to M9 over the whole die, and the chip routes nothing across the block. Signal wires inside stay
on M2 to M7, and M8 and M9 carry only the power mesh.

Clocks
------

.. csv-table::
   :header: clock, pin, "period, ``func``", "period, ``shift``", setup uncertainty, hold uncertainty, reaches

   ``core_clk``, "north, M5", "833 ps (1.2 GHz)", 10 ns, 25 ps, 8 ps, "every register but the fabric side, and the ten memories"
   ``fab_clk``, "south, M5", "1,000 ps (1.0 GHz)", 10 ns, 30 ps, 8 ps, "the credit input register, the FIFO write side and the fabric side of the reset handshake"

The two clocks are asynchronous and need no phase relation. They meet only in the credit FIFO, whose Gray pointers pass
through two-flop synchronizers and whose words are read behind the synchronized pointer, and in the reset handshake.
Each crossing is bounded to one core period. In mode ``shift`` both clocks come from the tester at 100 MHz with
``scan_en`` high, and ``scan_en`` is low in mode ``func``. Chains 0 to 15 are on ``core_clk`` and chain 16 on
``fab_clk``, so no chain crosses between the clocks. In run route-2 the core chains held 492 or 493 flops and the
``fab_clk`` chain 153.

The SDC takes a 50% duty cycle and a ``BUFx4_ASAP7_75t_R`` driver at each clock pin, as the specification sets for
every input. The
uncertainties of the table are all that the block allows for the jitter of the chip's clock at the pin. Both clocks must
run during every reset. The tree inside is built for a slew of at most 60 ps at every tree pin at SS, and in the
release layout (release 1.1, run route-27) the worst tree pin reads 58.2 ps at SS and 48.0 ps at FF. The chip should
balance its own tree to the block's mean register arrival rather than to the clock pin, because the port budgets
count from that mean. In the release layout the mean arrival is 372.1 ps on ``core_clk`` and 175.7 ps on ``fab_clk``
at SS, 281.2 ps and 129.1 ps at TT, and 229.6 ps and 102.8 ps at FF. The ECO revision's means are within 0.2 ps of
these. Release 1.0 (route-12) had 362.9 ps and 173.5 ps at SS, 280.8 ps and 132.0 ps at TT, and 233.9 ps and
108.8 ps at FF, so a chip that was balanced to release 1.0 has to be balanced again.

Resets
------

Both resets are active low, asserted asynchronously and released through synchronizers in each clock they reach, so the
chip can drive them from either domain as long as they are free of glitches. The SDC bounds each reset pin to its
synchronizers by one core period and checks no hold there. At power-up both resets are asserted together. The sequences
are given in the Adamite-FLD interface specification, section Resets.

.. csv-table::
   :header: reset, minimum length, effect, after release

   ``core_rst_n``, "16 ``core_clk`` cycles and 14 ``fab_clk`` cycles, whichever is longer", "``req_ready`` and ``res_valid`` fall at once and ``crd_ready`` at a later ``fab_clk`` edge. The pipeline, window, loads, counters and credit crossing are cleared, and results of earlier requests are not delivered.", "an initialization pass of 256 cycles, then ``req_ready`` rises, and ``crd_ready`` once the fabric side has seen it"
   ``fab_rst_n``, 4 ``fab_clk`` cycles, "``crd_ready`` falls at once. Credits already taken are still counted.", "``crd_ready`` rises within three ``fab_clk`` edges"

We ask the chip to reset the engine fabric together with the core. A core reset alone with work outstanding clears the
loads and counters while credits for the earlier work keep coming back, so later counter reads are negative (they are
signed 16-bit numbers) and the loads undercount until that work has drained.

Port budgets
------------

Every port is registered, so the block's share of a port path is its port register's setup or clock-to-output and the
wire to the pin.

.. csv-table::
   :header: edge, ports, clock, "``func`` max", "``func`` min", block's share, neighbour

   west, "``req_valid``, ``req_data``", ``core_clk``, input 333 ps, 0, 500 ps, the parser abuts
   west, ``req_ready``, ``core_clk``, output 333 ps, 0, 500 ps, the parser abuts
   east, "``res_valid``, ``res_data``", ``core_clk``, output 417 ps, 0, 416 ps, the engine fan-out crosses the die
   south, "``crd_valid``, ``crd_data``", ``fab_clk``, input 450 ps, 0, 550 ps, the engine fabric's credit returns
   south, ``crd_ready``, ``fab_clk``, output 450 ps, 0, 550 ps, the engine fabric's credit returns
   north, "``scan_en``, ``scan_in``, ``scan_out``", by chain, 333 ps, 0, "500 ps, 667 ps on chain 16", chip test logic
   "north, south", "``core_rst_n``, ``fab_rst_n``", none, max delay 833 ps, no hold check, , any reset source

In mode ``shift`` every data and scan port has 3.0 ns of the 10 ns period for the outside, on the clock of its chain.
Each input assumes a ``BUFx4_ASAP7_75t_R`` driver and each output a 5 fF load. The results cross the die, so the chip
should buffer them next to the east pins.

The SDC counts each budget from the mean arrival of its clock at the block's registers, the memories aside, and not from
the clock pin. Before the clock tree the delays are set against the ideal clock. From the tree on, the sign-off
installation's ``at_mean_arrival`` names as reference pin the register clock pin nearest that mean at every corner, and
the SDC view carries that pin in each ``set_input_delay`` and ``set_output_delay``. The registers on port paths are held
within 30 ps of the mean at every corner, and their offset is timed inside the block. The neighbour's share therefore
covers its own clock-to-output or setup, the wire, and the chip's skew between its registers and this block's mean
arrival.

The minimum delays are 0 with 8 ps of hold uncertainty. An input may change as early as the mean clock edge, and the
block's input paths carry the hold delay for that. An output may change as soon as its port register's clock-to-output
after the edge, so a receiver clocked later than the block's mean arrival has to be checked for hold at chip level with
the FF model.

In run route-6 every port path meets its budget at SS, TT and FF, the east outputs with +50.7 ps at SS. The port
registers sit within 23.5 ps of the mean arrival at SS, 20.2 ps at TT and 18.6 ps at FF, against the 30 ps that the
budgets allow for them. In the release layout (route-27) every port path meets its budget too, and the port
registers sit within 24.3 ps of the mean at SS and 13.0 ps at FF (24.8 and 13.3 ps in the ECO revision).

Power
-----

The grid has M1 and M2 rails under the rows, straps on M5, M6 and M7, and a mesh of 2 um straps on M8 and M9, seven of
each rail to every 50 um. Each memory has straps of its own on M5 to M7. The block has no supply pins at its edges. The
chip feeds it from bumps straight above the M9 mesh, and the abstract gives VDD and VSS as pins on the mesh and the
straps below.

Each rail has 12 bumps with 16 um pads, 50 um apart. Both rails share a 25 um lattice of 6 columns and 8 rows centred on
the die, VDD on the sites whose column and row are both even and VSS on those where both are odd. Measured from the
block's lower-left corner with the block placed R0, the VDD bumps sit at (12.452 + 50 i, 9.7 + 50 j) um and the VSS
bumps at (37.452 + 50 i, 34.7 + 50 j) um, for i from 0 to 2 and j from 0 to 3. Three M9 straps of the rail run under
each pad, so the grid is fed at 36 points per rail, which the power grid stage computes and the base revision's sign-off
configuration lists in its power table. The chip's bump array has to put a bump of the right rail on each of these
sites. Another bump pitch or another orientation moves them and needs the power grid stage rerun with the chip's bump
plan.

Sign-off judges the static drop at TT with the workload's power. In the release run (route-27) that is 117.45 mW for
the base revision and 117.47 mW for the ECO revision (runs/signoff.csv), of which 86.57 mW in the memories and
30.88 mW in the standard cells, or about 168 mA on each rail at 0.7 V. The drop is 1.78% on VDD (12.4 mV, at the
returned-counter memory) and 1.74% on VSS (12.2 mV, at the issued-counter memory) in both revisions. Both power and
drop are estimates, as noted below.

The limit of 3% per rail holds for the whole path from the supply to the cells, and the chip's own drop to the bumps
adds to the block's. The chip therefore has to share the 3% between its levels. In route-27 this block uses about 1.8%
of it on VDD (an estimate), which leaves about 1.2% (8.5 mV at 0.7 V) for the chip's grid, bumps and package.

ECO revision
------------

.. csv-table::
   :header: field, register, address, bit, access, reset

   ``MATCH_DIRECTION``, ``CONTROL``, ``0x0003``, 0, RW, 0 after every core reset

With the bit clear the ECO revision behaves as the base revision at every port, and every run of the base testbench
passes on the ECO sources (``make eco-check-function``). With the bit set, a way of the pin table hits only when its
stored direction equals the request's canonical orientation, so a forward entry no longer claims a colliding reply that
did not pass the NAT. Where two sessions share one key and direction, the later insert takes the entry, so a reply
without NAT that collides with a NAT session's forward entry takes it over, and the NAT session's forward packets then
go to the plain session's engine. Window matches keep their priority and still match on the key alone. A write to
``CONTROL`` reaches the hit select one cycle later than the other registers, so the requests taken in the two cycles
directly after it still use the old value, and every request taken three or more cycles after it the new one. The ECO
revision's edition of the Adamite-FLD interface specification, which ``make eco-src`` writes, gives the full rule in
sections Lookup and Configuration space. Software can tell the revisions apart, because the base reads ``CONTROL`` as 0
whatever was written, while the ECO revision returns the bit.

The ECO script may add at most 80 cells and move at most 150. It keeps the clock tree, memories, pins and outline, and
its two new flops join existing ungated ``core_clk`` leaves and two existing scan chains. Those two chains are one flop
longer than in the base, so scan patterns are made for each revision. Built by make on the release layout (run
route-27), the script adds 24 cells and moves none, routes clean, and ``signoff run`` proves the ECO netlist
equivalent to the patched RTL and finds the clock tree, macros, pins and placement unchanged. Setup is +2.5 ps at SS
and hold +1.4 ps at FF (estimates), and the ECO revision is signed off (runs/route-23.rst). On release 1.0's layout
(route-12) the same script added 29 cells and 1 delay cell.

Physical verification
---------------------

The kit has no sign-off decks. For DRC, sign-off runs the flow's KLayout deck and fails on any rule that stock ASAP7
blocks do not break. On the GDS of runs route-6 to route-12, route-26 and route-27 it found no such marker. On
route-6 it counted 55,913 markers in 15 rules that stock blocks break too (V2.M3.AUX.2 to V7.M8.AUX.2, spacing on
M1, M4 and M5, LIG.S.4-5, V0.S.1, V1.S.4 and GATE.ACTIVE.S.4), which it does not judge, and on route-27 55,416. The
deck ran on 60 of the die's 300 windows of 10 um, as sign-off does for a die of this size, so four fifths of the die
were not checked.

For LVS, sign-off holds each cell's layout to its library's and traces the GDS's metal and vias to every pin, supplies
included, for opens, shorts, port labels and n-wells without a tap. It extracts no device. Route-7 passes it as well.
On route-6 it found no open
among 72,721 nets, no short, and all 636 ports labelled. The memories have no layout and are checked as black boxes
through their LEF pins. Route-10 to route-12, route-26 and route-27 pass it too.

Not run: DRC and LVS inside the memories, and a device-level LVS, for which the kit has no deck. ASAP7 has no antenna
rules. The ECO layouts of eco-6, eco-9, route-12, route-26 and route-27 pass the same DRC and LVS checks.

Estimates
---------

The memories have typical Liberty views only, which the SDC derates by 10% both ways at every corner. These figures rest
on those views and are estimates:

* setup and hold of every path into or out of a memory, and with them the block's WNS and TNS at SS and FF
* the power at TT, and with it the static IR drop

Every port is registered, so the arcs of the block's Liberty models do not pass through a memory.

Status
------

Release 1.1 is route-27, one ``make signoff`` from a clean checkout with an empty build folder at commit 4ee09b5.
``signoff run`` gives ``SIGNOFF PASS`` for both revisions and every project check passes on both. The base has a
setup slack of +2.6 ps at SS and a hold slack of +2.2 ps at FF, the ECO revision +2.5 ps and +1.4 ps (estimates).
``signoff/pending`` is empty.

Release 1.0 (commit 0d9adc2) is route-12, run at 054a3a8. Its setup slack was 7.9 ps in the base and 4.9 ps in the
ECO revision, and its hold slack 0.8 ps and 1.4 ps. Release 1.1 has the same ports, pins, outline, memories and
function, so only the views, the clock arrivals above and the figures in this note change for the chip.
