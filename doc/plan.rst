Adamite-FLD plan
================

Adamite-FLD is the flow dispatcher of the inline inspection processor. The processor has four of them, one for each
inline 400GbE port pair, so both directions of a session reach the same instance. Each cycle of the 1.2 GHz core clock
the block takes one request from the parser on its west edge, finds the session in a four-way pin table, and sends a
result naming one of 64 engines out of its east edge, ten cycles later. 1.2 G lookups per second carry two 400GbE
streams of minimum-size packets. The engines return credits on their own 1.0 GHz fabric clock at the south edge, and the
block steers new sessions away from engines that have too much work outstanding.

This document is the specification of the block as built: units, pipeline, clocks, resets, test, floorplan and power.
What is visible at the ports is specified in the Adamite-FLD interface specification, and the faults found in the first
plan and their fixes are in the design review.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - canonicalize and hash, twice
     - ``fld_canon_hash`` (``u_hash_orig``, ``u_hash_reply``)
     - endpoint ordering (P1) and a 58-bit CRC key (P2)
   * - pin table
     - ``fld_pin_table``
     - eight ``fld_sram_256x64`` (bank 0 and 1, ways 0 to 3), the bank multiplexers, and one ``fld_way_match`` per way
   * - pending-key window
     - ``fld_pending_window``
     - 16 entries holding both keys of each insert not yet in the table
   * - engine selection
     - ``fld_engine_select``
     - ``IT_ENTRIES`` six-bit entries in flops, registered eligibility, a circular first-eligible search
   * - work counters
     - ``fld_work_counters``
     - two ``fld_rf_64x64`` (issued and returned), 64 twelve-bit loads in flops, the credit update
   * - credit receiver
     - ``fld_credit_fifo``
     - the credit input register and an eight-entry asynchronous FIFO with Gray pointers
   * - insert, aging and configuration
     - ``fld_maint``
     - one sequencer per bank, refresh queues, aging walkers, configuration registers, the initialization pass
   * - reset control
     - ``fld_reset_ctrl``
     - reset synchronizers of both domains and the core reset hand-shake with the fabric side

SRAMs, clock gates and synchronizers are reached only through their wrappers (``fld_sram_256x64``, ``fld_rf_64x64``,
``fld_clock_gate``, ``fld_sync`` and ``fld_reset_sync``).

Pipeline
--------

Every request passes ten register ranks. Nothing stalls, so the latency is ten cycles for every request, one below the
limit of eleven.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - P0 IN
     - port registers at the west edge
   * - P1 CANON
     - endpoint ordering of the original and the reply tuple
   * - P2 HASH
     - both keys
   * - P3 ADDR
     - bank decode, read-reuse decision, SRAM inputs of the lookup bank; the idle bank takes maintenance; start index
   * - P4 READ
     - SRAM data, bank multiplexer, signature compare and parity in each way channel, per-way results registered
   * - P5 CHECK
     - hit select, window compare against all 16 entries and against the insert in P6, first-eligible search
   * - P6 SEL
     - indirection-table read for a miss, insert into the window, configuration register access
   * - P7 COUNT
     - engine registered, counter read addresses
   * - P8 DATA
     - counter data, increment with bypass, write; configuration read data
   * - P9 OUT
     - result registers at the east edge

Two loops cannot be pipelined away without breaking the fixed latency. The window check in P5 must see the insert of
the request directly ahead, which is decided in the same cycle, so it stays in one cycle. The counter read-modify-write
feeds back on itself, so the write of one request is bypassed into the read of the next.

Timing budget
~~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) the 833 ps period leaves about 670 ps of logic per stage, after 25 ps of setup
uncertainty, 5% on-chip variation on the clock and data paths (about 40 ps), and about 100 ps of flop clock-to-output
and setup. The SRAM clock-to-output is 218 ps in its typical-only view and 240 ps with the 10% derate that such a view
gets, so P4 has about 430 ps for the bank multiplexer, the 49-bit compare and the parity tree. These SRAM figures are
estimates, because the macros have typical views only.

The port budgets leave the parser 333 ps of each cycle on the west edge and the engine fan-out 417 ps on the east edge.
Every input and output port is registered, so the block uses only the register's own setup or clock-to-output and the
wire to its pin. The credit inputs have 450 ps of the 1.0 GHz fabric clock.

Sizing
------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - pin-table macros
     - 5,618 um2
     - eight ``fakeram_256x64`` of 16.72 by 42.0 um
   * - counter macros
     - 468 um2
     - two ``fakeregfile_64x64`` of 8.36 by 28.0 um
   * - standard cells (planned)
     - 6,500 um2
     - about 50,000 placed cells, the estimate before synthesis
   * - standard cells (synthesized)
     - 8,703 um2
     - 65,827 cells at ``IT_ENTRIES`` = 64, run place-2
   * - core area at 53%
     - 27,673 um2
     - (8,518 + 6,086) / 0.53 = 27,555 um2 from the netlist of the RTL freeze (run route-2), rounded up to the grid
   * - core outline
     - 145.584 by 190.08 um
     - height to width 1.3, so width = (27,555 / 1.3) ^ 0.5, rounded to the site and row grid; frozen since
   * - die
     - 149.904 by 194.4 um, 29,141 um2
     - the core with a 2.16 um margin on each side
   * - flops
     - about 7,700
     - pipeline (about 3,000), window (about 2,200), indirection table and eligibility (about 900), loads (770), rest
   * - hold buffers on macro inputs
     - about 3,700
     - about 740 macro inputs, each needing about 50 ps of hold at every corner, about five buffers each

``IT_ENTRIES`` moves the size most, because each entry adds six flops, an eligibility flop and a 64-to-1 multiplexer
of the over-threshold bits, about 100 cells. The first synthesis at 128 entries gave 75,203 cells, so it is set to 64,
the lowest accepted value. Throughput does not depend on it.

The first estimate of about 50,000 placed cells is corrected to about 72,000, from run route-3: 64,524 cells after
synthesis (mostly the two CRC trees of about 6,300 cells each, the window and the buffers of the speed-oriented
mapping), about 1,460 clock tree cells, 3,018 hold delay cells and about 3,400 buffers on nets longer than 50 um, for
71,974 placed cells without taps and fillers. Route-2, before the delay cells, placed 75,339. The locked ceiling of
100,000 cells stands.

Release 1.1 takes out the cells that length and default sizing placed rather than timing. The global-route stage
buffers only nets longer than 100 um. Nets of route-1's 105 um, whose slew the global-route estimate read far too
low, are still buffered there. The global-route repair also buffers every net within 20% of the slew limit, since
that estimate reads long nets low, and the repair stage mends what remains on the extracted wires. This took the
repeaters at global route from 3,461 to 303 (route-18 in runs/route-15.rst). The ``scan_en`` tree is held constant in
both modes and has no timed path, so the tree stage sizes its buffers down to 160 ps of slew at SS, half the 320 ps
limit, in place of the placement's 40 ps. The last sizing stage then steps combinational cells to a slower threshold
voltage (SLVT to LVT, LVT to RVT) wherever every output keeps 60 ps of setup slack at SS, which keeps the footprint
and the wires and cuts leakage and internal power. The 60 ps leave room for the gates that the ECO adds to a base
path and for its reroute. Flops, clock gates and the clock tree stay LVT.

The hash trees are mostly two-input XOR and XNOR cells, which synthesis maps to the drive-2 cells because the flow
bars every ``*xp*`` cell as the platform does. On route-21's final database sign-off's power put 4.4 mW of the
standard cells' 31.7 mW at TT in 13,176 such cells, as internal power. XNOR2xp5 and XOR2xp5 have the same pins and
input capacitance, about 40% of the internal energy per transition on the kit's TT tables, and for the XNOR the same
delay up to about 3 fF of load; 10,871 of those cells drive one pin. So before its repair the repair stage gives the
smaller cell to every such cell with 100 ps of setup slack at SS whose input drivers keep 80 ps, and takes it back
where the output then falls under 80 ps or its net over 256 ps of slew. On route-18's routed database that kept 4,783
cells smaller (8,739 tried, 3,956 returned, 2,152 left for their drivers). Their nets are routed again with the rest
of the block.

After the repair on extracted parasitics, the whole block is routed again along its guides. A reroute of the
changed nets alone left the router wires of unchanged nets that it could not move, and it never finished
(runs/route-19.rst). The repaired paths come out of that reroute up to 30 ps slower than the repair judged them,
so the last sizing stage takes setup back on the worst paths before the leakage step.

Floorplan
---------

The outline is a rectangle with height to width 1.3 to 1, sized for 53% utilization. It was derived from the
synthesized area up to the RTL freeze and is fixed since then: the floorplan script takes the core size from the
settings instead of the netlist, so that a later netlist change cannot move the macros, pins or grid. The utilization
script still reports the starting utilization of each netlist against 53%. The west edge carries the 482
request pins, the east edge the 97 result pins, the south edge the credit interface with ``fab_clk`` and ``fab_rst_n``,
and the north edge ``core_clk``, ``core_rst_n`` and the scan ports.

The eight pin-table macros stand in two rows, ways 0 and 1 in the north row and ways 2 and 3 in the south row. Each way
is a pair: the bank 0 macro mirrored (MY, pins east), a 16 um way channel, and the bank 1 macro unmirrored (R0, pins
west). A pair is 16.72 + 16 + 16.72 = 49.4 um wide, and the two pairs of a row stand back to back with their pinless
edges together, so a row is 98.9 um wide. The way channel holds that way's ``fld_way_match``, the address and
write-data drivers of both macros and their hold buffers. It is wider than 14 um, so its rows still get well taps, and
it keeps room for the direction check that the ECO adds there.

The rows are about 30 um apart. The band between them carries the west-to-east request path: hit select, the pending
window and the maintenance sequencers. Canonicalize and hash sit in the west strip next to the request pins, and engine
selection and the result registers in the east strip next to the result pins. The two counter memories, the loads and
the credit FIFO sit along the south edge east of centre, beside the credit pins. Macros are placed flush with the core
edge or at least 14 um from it, because narrower rows get no taps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - reaches
   * - ``core_clk``
     - 833 ps
     - 25 ps
     - 8 ps
     - every register but the fabric side, all ten macros
   * - ``fab_clk``
     - 1,000 ps
     - 30 ps
     - 8 ps
     - the credit input register, the FIFO write side, the fabric-side reset flops
   * - both, scan shift
     - 10 ns
     - 25 and 30 ps
     - 8 ps
     - the same registers, with ``scan_en`` high

The two clocks are asynchronous. The only crossings are the FIFO pointers, in Gray code through two-stage
synchronizers, the FIFO words, which are read only behind the synchronized write pointer, and the reset hand-shake
signals, each through a two-stage synchronizer. Each crossing is bounded to one core period with a maximum delay
constraint, so the data cannot arrive later than the pointer that qualifies it.

The core clock enters at the north edge. The macros' clock pins hang on the register tree rather than on a tree of
their own, so the SRAMs are clocked together with the flops that drive and read them. The registers on port paths are
held within 30 ps of the mean clock arrival at every corner, and the port budgets count from that mean. The scan
chain ends count as port registers. The last stage in place gives a port register that arrives more than 25 ps
ahead of the mean at any corner an LVT buffer in front of its clock pin. In route-11 two chain ends behind a gated
sequencer clock stood 30.9 and 30.1 ps ahead of the mean at SS, and with the buffers (route-11b) the worst port
register is 24.9 ps ahead.

The tree is built in four steps. The clock gates are sized up to ICGx4 and the macro clock pins are taken off the
net first. The tree builder then clocks the registers and the clock gates, with leaves of up to 24 sinks within 30 um,
buffers at most 40 um apart and the clock wire values fitted to the extracted clock nets (0.025 kohm/um and
0.189 fF/um, runs/correlation-1.rst). Then each macro gets a BUFx24, fed from the net one level above
the nearest ungated ``core_clk`` leaf, which puts the macro near the mean register arrival, and placed three quarters
of the way from that leaf to the macro's pin edge, because a macro clock pin loads 25 fF. Last, every tree driver with
a pin over 58 ps at SS takes the next larger buffer or gate. Since the builder starts and ends the tree of every gated
net with its root buffer, every tree buffer is then sized down from the root to the smallest size, BUFx8 at least,
whose loads stay within 42 ps at SS in the estimate, which takes 710 of 731 BUFx24 out of the tree (trial e4 in
runs/cts-3.rst). The builder balances the branches behind the clock gates only coarsely, so the register tree carries a few delay buffers, and a gate whose registers are spread over the die
(the sequencer's choose registers, the window entries) gives the widest spread of arrivals.

The SDC limits the slew on every clock pin of both trees to 60 ps, the sign-off figure, and the tree is built to meet
it at SS. With the larger gates alone (run route-3) 223 tree pins were still over 60 ps at SS after extraction, up to
129 ps, on the feeds of the macro buffers, the branches of the window's entry gates and some level nets, because the
wire alone was too long. Repeaters added after the tree cleared the estimate but doubled the skew (route-4, stopped at
the tree), so the builder now places its buffers at most 40 um apart. The stronger macro buffers and the driver
sizing (runs/cts-2.rst) took the estimate from 99.9 to 88.4 ps, and route-7 still had 61 tree pins over 60 ps at SS
after extraction, up to 100.0 ps. After the tree is built, the clock-tree stage now mends every net with a pin over
50 ps in its estimate: a leaf buffer far from its sinks moves among them, any other buffer gets a twin on the same
input net for the far half of its loads, and each clock port gets a repeater halfway to its first buffers. Built
against M5's wire values, route-8 to route-10 still had 5 tree pins over 60 ps at SS after extraction, up to 65.8 ps,
all on one level net that runs mostly on M4 and that the M5 estimate read 16 ps low. Built against the fitted values,
route-11's worst tree pin reads 52.6 ps at SS and 50.5 ps at FF after extraction, and the skew of ``core_clk`` at SS
fell from 78.9 to 67.2 ps while its mean latency rose from 343.2 to 362.9 ps. The clock-tree check reads the slew at
every pin of both trees at SS and FF in both modes and fails where one is over.

A memory asks 50 ps of hold at every input and the SDC adds 8 ps of hold uncertainty, while most memory inputs are a
register and a few gates away. The SDC's 10% derate on the memories' typical-only views applies to their cell delays
and not to their setup and hold checks, as the timing reports show (``library hold time 50.00``). A memory has one
clock pin, so one offset serves all of its inputs, and the tree stage derives it for each memory as follows. With the
memory clocked near the mean arrival, let :math:`h_{FF}` be the hold slack of its worst input at FF and :math:`s_{SS}`
the setup slack of its worst input at SS. The offset that clears hold with a target of 10 ps is
:math:`o_{FF} = 10 - h_{FF}`, and on the same tree path it is :math:`o_{SS} = r \, o_{FF}` at SS, where
:math:`r` is the ratio of the memory's clock arrivals at SS and FF (1.52 to 1.62 on release 1.0's tree). It is capped
at :math:`s_{SS} - 5` ps. The memory's clock buffer is then fed from the net higher up its branch of the tree whose
arrival comes nearest :math:`o_{SS}` within the cap, which clocks the memory that much earlier, and inputs that still
miss hold keep delay cells. Clocked earlier, a memory also gives its read paths that much more time. On release 1.0's
tree only the issued-counter memory takes an offset (43.4 ps at SS, its hold from -28.0 to +3.3 ps, an estimate from
trial e2 in runs/cts-3.rst). The others are capped by their write-data inputs, which come from sequencer registers
behind gates that arrive up to 70 ps after the memories, so the same inputs carry both the shortest and the longest
paths into a memory.

The scan chains are stitched at global placement, before the tree, and the tree stage orders the inside of each chain
again by clock leaf once the tree stands, so that a hop stays within one leaf where it can. The first and last flop of
each chain are chosen on ungated leaves within 15 ps of the mean arrival, nearest the scan pins, since they are port
registers. Chain membership, and so the balance of the chains, does not change.

After the last reroute, the sizing stage works hold at FF off by slower threshold voltage on a gate of the path,
where the gate's worst setup path keeps 10 ps at SS once stepped. Where every gate of a hold path is at RVT already,
the launching flop steps instead, if every path through its data inputs and outputs keeps the same room. In
route-21 a memory write-data pin stood at -0.1 ps behind an LVT flop, a delay cell and four RVT gates, with 44 ps of
setup at the pin, too little for another delay cell; the flop at RVT took it to +8.0 ps (runs/route-23.rst).

Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform otherwise bars. One delay cell
replaces about three BUFx2, so the repair after the tree inserted 2,683 cells instead of 5,762 (run route-3 against
route-2), and the input paths of the west edge no longer carry strings of six buffers.

Resets
------

Both resets are asserted asynchronously and released through synchronizers. Functional flops have synchronous resets,
because the kit's scan flops have none. The core reset is not applied to the core until the fabric side has lowered
``crd_ready`` at a ``fab_clk`` edge and acknowledged, so the fabric never sees ``crd_ready`` change between its clock
edges. The fabric reset only lowers ``crd_ready``. The interface specification gives the sequences and the minimum
lengths.

Test
----

Every functional flop is a scan flop. There are 16 chains on ``core_clk``, balanced within one flop, and one on
``fab_clk``, so no chain crosses a domain. Synchronizers and the reset control flops stay off the chains. Registers with
an enable and at least eight flops are clocked through ``fld_clock_gate``, an integrated clock gate whose test enable is
``scan_en``. In shift mode both clocks run at 100 MHz with ``scan_en`` high.

Power
-----

The grid has M1 and M2 rails under the cell rows, M5, M6 and M7 straps, and a mesh of 2 um straps on M8 and M9 that
the chip feeds from its bumps. Each 256x64 macro counts 5 mW and each 64x64 macro 3 mW, and the static drop limit is
3% of the supply on each rail, 21 mV at 0.7 V. The chip's own grid and package add their drop to the block's, so the 3%
is shared between the levels, and the block is designed to take well under two thirds of it (the integration notes
give the share).

Sign-off adds those macro figures to each macro's own Liberty power at the workload, so the grid is sized for the sum.
In run route-2 this gave the loads below, 121 mW in all at TT, or 173 mA on each rail. The macro figures rest on
typical-only views and are estimates. With the specification's macro figures alone the block draws 81 mW, and
OpenROAD's analyzer puts route-2's grid at 1.9% (VDD) and 3.3% (VSS). With sign-off's figures the same analyzer gives
4.5% and 6.6%, which is sign-off's own result. A simple estimate from the specification's figures misses about half
the drop, and most of it at the register files, which draw three times their 3 mW.

.. list-table::
   :header-rows: 1

   * - load
     - area (um2)
     - power (mW)
     - current per rail (mA)
     - current density (A/mm2)
   * - standard cells
     - 21,600
     - 34.7
     - 50
     - 2.3
   * - each pin-table macro
     - 702
     - 8.4
     - 12.0
     - 17
   * - each register file
     - 234
     - 9.6
     - 13.7
     - 59

Each rail's bumps stand 50 um apart in x and y, with 16 um pads. Both rails share one lattice of 25 um, centred on the
die, with 6 columns and 8 rows. VDD takes the sites whose column and row are both even and VSS those whose column and
row are both odd, so each rail has 12 bumps and the VSS array is the VDD array turned half a turn about the die centre.
The first VDD bump is at (12.45, 9.7) um and the first VSS bump at (37.45, 34.7) um. In route-2 the VDD array started
half a pitch from the die corner and the VSS array a full pitch, which left VSS with 6 bumps against 12. The power
grid stage computes the lattice from the die and lists a feed point wherever an M9 strap of the rail runs under a
pad. The sign-off configuration repeats these points in its power table.

M8 and M9 carry no signals, so their straps are as wide as the rules allow, 2 um with 1 um to the next. Each rail has
seven straps to a bump pitch, 7.14 um apart. Because seven is odd, half the lattice pitch is an odd number of strap
spaces, and a strap of each rail runs through every bump column and every bump row of that rail. Every bump then lands
on a crossing of its own net, with three straps under its pad. Sign-off takes 0.401 ohm per square for M7 to M9, so
each rail has 0.401 x 7.14 / 2 = 1.43 ohm per square in each direction, against 2.0 in route-2 (1.6 um straps 8 um
apart). A bump feeds 14 mA on average. Spread over its 50 um cell from a pad of about 5 um radius, that costs about
14 mA x 1.43 / 2 pi x (ln(28 / 5) - 0.5) = 4 mV.

Below M8 the current of a macro comes up from its supply pins, which run across its full width on M4. In route-2 a
register file had one 0.12 um M5 strap of each rail over it, and its whole 13.7 mA passed through that strap and its
two-cut vias to M6. That cost about 20 mV of the 46 mV seen there. Each macro now has M5, M6 and M7 straps of its own,
denser where the current density is higher. They are centred on the macro, and the M5 straps keep 1 um from both
side edges because the signal pins lie on one of them. The M5 straps stay 0.12 um wide. On a wider strap pdngen makes
the M4 via pad as tall as the 0.096 um pin, an even multiple of the minimum width, which the kit's deck rejects
(M4.W.3). The macro grids have no halo, so the core straps run up to the macro edges. With a 1 um halo the clock
buffer beside each register file sat between straps and read 12 mV.

.. list-table:: Strap width at pitch per rail (um)
   :header-rows: 1

   * - layer
     - core
     - over pin-table macros
     - over register files
   * - M5
     - 0.12 at 5.4
     - 0.12 at 4.32
     - 0.12 at 1.08
   * - M6
     - 0.288 at 5.4
     - 0.288 at 5.4
     - 0.288 at 2.7
   * - M7
     - 0.544 at 10.8
     - 0.544 at 5.4
     - 0.544 at 2.7
   * - M8, M9
     - 2.0 at 7.14
     - 2.0 at 7.14
     - 2.0 at 7.14

A register file thus gets 6 M5, 10 M6 and 3 M7 straps of each rail. Its 13.7 mA meets 108 vias from M4 to M5 (0.13 mA
each through 5.9 ohm, 0.8 mV) and 60 from M5 to M6 (0.23 mA each, 1.4 mV), loses about 1.5 mV along M5, M6 and M7
and 0.2 mV in the vias above, about 4 mV from pin to mesh. The analyzer puts the cells around the register files at 4
to 6 mV, so the estimate for the register files is about 10 mV, or 1.4%.

The grid costs signal tracks mainly on M7, where the macro grids double the straps over the macros. The share of the
track length over the core that straps and their spacing take:

.. list-table::
   :header-rows: 1

   * - layer
     - route-2
     - this grid
     - this grid, over the macros
   * - M5
     - 10.2%
     - 10.5%
     - 12.5%
   * - M6
     - 16.8%
     - 14.9%
     - 12.9%
   * - M7
     - 13.1%
     - 16.0%
     - 26.7%

Placement does not change, since the rails and the core M5 straps stay where they were. The worst drop on route-2's
databases with the grid rebuilt, at sign-off's resistances and route-2's instance power:

.. list-table::
   :header-rows: 1

   * - route-2 database
     - analysis
     - route-2 grid, VDD / VSS
     - this grid, VDD / VSS
   * - placed (112 mW, before the clock tree and later buffers)
     - OpenROAD's analyzer
     - 4.43% / 6.38%
     - 1.78% / 1.75%
   * - routed (121 mW)
     - OpenROAD's analyzer
     - 4.48% / 6.58%
     - 1.80% / 1.77%
   * - routed (121 mW)
     - sign-off's ir check
     - 4.48% / 6.58%
     - 1.79% / 1.74%

The worst point on both rails is now a register file, at 12.5 mV, and the pin-table macros reach 9.2 mV. Sign-off's
ir check extracts the routed nets, so it does not run on a placed database. On the routed database the new straps
cross signal wires that were routed around the old grid, so that row is a drop figure only, not a layout.

RTL freeze
----------

The RTL is frozen as of commit 49c64ef, which is the RTL of the first layout with one choose gate per way (run
route-2). A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit,
and passes the bench, mutants and coverage before it lands.

ECO
---

The ECO revision adds a configuration bit under which a way hits only when its stored direction equals the request's
canonical orientation, so a forward entry stops claiming a colliding reply, while window matches keep priority. The
change sits in ``fld_way_match`` and the control register, about 40 gates and two flops. The base design already
carries the orientation to every way channel and leaves placement room there.
