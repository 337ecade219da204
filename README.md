# Adamite-FLD

Adamite-FLD is the session-symmetric flow dispatcher of an inline inspection processor. Every cycle of its 1.2 GHz core
clock it takes one 480-bit request (an IPv6 five-tuple, a NAT-translated endpoint, a packet handle and flags), looks the
session up in a four-way, 2,048-entry pin table held in eight SRAMs, and returns a 96-bit result naming one of 64
engines, exactly ten cycles later. Both directions of a session, including a NAT-translated reply, reach the same
engine. New sessions are steered away from engines with too much outstanding work, which the engines report back as
credits on their own 1.0 GHz clock. The block is built flat in ASAP7 with the project's own Yosys and OpenROAD flow.

![Routed layout of adamite_fld](runs/adamite_fld_layout.png)

The picture is the final layout of run route-27 (release 1.1), drawn by `make flow-picture`: the eight pin-table
macros by way and bank with their pin edges (dark) facing the way channels, the issued and returned counter memories
on the south edge, the standard-cell density in green, and the pins by edge. runs/adamite_fld_layout_route-12.png is
the same drawing of release 1.0's layout (route-12), which has the same floorplan.

## Status

Release 1.1 is the signed-off release. It is commit 4ee09b5 (RTL 49c64ef, the flow as at f2e303e), and route-27 is
its run: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder on eight threads,
started at 4ee09b5 and not moved. It gives `SIGNOFF PASS` for adamite_fld and for adamite_fld_eco and passes every
project check on both (runs/route-23.rst). To rebuild it, check out 4ee09b5 and run `make signoff` with an empty build
folder.

- Base revision: setup +2.583 ps at SS, hold +2.241 ps at FF, 66,997 placed cells, 9,635.7 um2 of cells, 30.879 mW in
  the standard cells (estimate), 0 router violations.
- ECO revision: 24 cells added, 0 moved, routed clean, setup +2.509 ps at SS and hold +1.392 ps at FF.

Release 1.0 is commit 0d9adc2 (RTL 49c64ef), and route-12 is its run (runs/route-12.rst). It stays buildable the same
way from its own commit, and a rebuild from 0d9adc2 on this machine repeated route-12's layout and figures
(runs/breakdown-1.rst). Its base had setup +7.874 ps and hold +0.83 ps, its ECO revision +4.916 ps and +1.364 ps.

Release 1.1 has the same RTL, outline, pins, memories, limits and function as release 1.0, and 10.2% less cell area,
7.2% fewer placed cells and 10% less power in the standard cells. The flow differs from release 1.0's in four stages.
The tree stage estimates the tree again before its repair, sizes every tree buffer down to its loads, clocks a memory
whose inputs need hold earlier within the setup of its inputs, orders the scan chains inside by clock leaf, and sizes
the `scan_en` tree down to 160 ps of slew (runs/cts-3.rst). The global-route stage buffers only nets over 100 um
instead of 50 um, and also buffers the nets within 20% of the slew limit (runs/route-15.rst). The repair stage gives
the hash trees' XOR and XNOR cells with 100 ps of setup to spare the half-size cell, which draws 40% of the internal
energy, aims at 25 ps of setup, and then routes the whole block again along its guides, because a reroute of the
changed nets alone never finished (route-15 to route-18). The last sizing stage takes setup back on the worst paths,
sizes up the clock leaf of a port register that arrives late, steps combinational cells with 60 ps of setup to spare
to a slower threshold voltage, and works off hold at FF by slower threshold voltage, on the launching flop where a
path has no gate left to step.

Setup is thinner than in release 1.0 (+2.6 ps against +7.9 ps in the base). The sizing stage aims at 5 ps and its own
reroute takes part of that back. The ECO revision's worst path is the base's own, from the request register to the
reply hash (+2.509 ps against +2.583 ps), so the patch does not set the margin. Release 1.0's worst ECO path, the
configuration read from `p5_config_address_q[1]` to `p6_datum_q[0]`, has +31.3 ps in the flow's own timing of the
ECO's extracted SS parasitics (+65.9 ps in the base), and the worst path into `p6_datum_q` +14.6 ps.

The clock tree aims of release 1.1 are not met. The mean `core_clk` insertion is 372.1 ps at SS (aim 250 ps), the
register skew 77.8 ps (aim 40 ps) and the worst tree pin 58.2 ps at SS (aim 55 ps, limit 60 ps). The ECO's two flops
joined their leaves with the worst tree pin at 58.1 ps, within the limit. Route-23 took route-18's routed database
through the stages above by hand (runs/route-23.rst). Route-26 and route-27 repeated it from clean checkouts, with
routed databases byte-identical to route-18's and reports identical to route-23's after that, and route-27's final
database is byte-identical to route-26's.

| item | state |
|---|---|
| specification, review table, Murphi models | written; both models pass (`make model`, about four minutes) |
| RTL | complete and frozen at 49c64ef, `IT_ENTRIES` = 64 (runs/synth-1.rst) |
| testbench | twelve runs pass, three of them from a random start (seeds 9, 23, 11); mutants 29 of 30; coverage 100% of lines and 99.6% of branches; a directed bench of the refresh queue (tb/refresh_queue_tb.sv) also passes and counts toward mutants and coverage outside a release run |
| layout | route-27: GDS and views of both revisions, 0 router violations |
| `signoff run` in full | route-27: `SIGNOFF PASS` for adamite_fld (28 passed) and adamite_fld_eco (29 passed); every project check passes on both |
| ECO revision | patched bench and mutants pass; 24 cells added, 0 moved, proved equivalent to the patched RTL |

The design is one flat level, so no flat timing across a hierarchy is needed. One mutant survives in every draw: a
read enable of the returned-counter memory stuck at 1, which changes only which reads are made and never an output,
so no test at the ports can catch it. A second mutant, the `state_q == STATE_WRITE` term of the bank sequencer's
`cancel` stuck at 1, is in the control draw of both levels. Sign-off's own proof left it undecided, so it counts as
a survivor, in the ECO draws of route-26 and route-27 and in route-27's base draw, while in route-26's base draw the same proof found it
equivalent. `make eco-cancel-equiv` (eco/cancel_equiv.tcl) proves in Yosys that it changes no output or register of
the sequencer, and fails with the term stuck at 0 instead (runs/eco-1.rst). The ECO patches leave the sequencer
alone, and the script run by hand on the base's sources (`ECO_SRC=. yosys -c eco/cancel_equiv.tcl`) also proves it.

The design's bench misses one case of the refresh queue. When two hits of one session arrive in consecutive cycles,
the queue finds the second hit's keys among those the first hit queued one cycle before through four precomputed
compares (`next_equal` in `fld_maint`). With any of them stuck at 0, or its assignment removed, a key is queued
twice, and the design's bench still passes. tb/refresh_queue_tb.sv tests this case. It keeps the bank read in every
cycle so that the queue cannot drain, lets a NAT session hit forward and then in either direction, and lets a second
NAT session hit right behind. If a key is queued twice, the last key finds the four-deep queue full and keeps its age.
The bench checks the ages through configuration reads of the pin table. It fails with each of the four compares stuck
at 0 and with the `next_equal[0][1]` assignment removed, and passes on the design. The design's bench already has the
twelve runs that sign-off allows, so this one is a bench of its own, listed as an extra bench in both sign-off
configurations. Sign-off counts it toward mutants and coverage, but not in its bench check and not in a release run,
where the design's bench alone binds.

The power and IR figures and every path through an SRAM rest on the SRAMs'
typical-only views, so they are estimates. Clean runs from the same stage inputs have repeated each other to the
figure (route-10 repeated route-8 up to the repair stage, route-12 repeated route-11, and route-27 repeated route-26
byte for byte). The exception is route-9,
whose global-route stage made another layout from route-8's unchanged inputs for a cause that the records cannot show
(runs/route-9.rst), so a rerun can still land a few ps away from these figures.

## Targets

Release 1.0's figures are from route-12 (commit 054a3a8, RTL 49c64ef), release 1.1's from route-27 (commit 4ee09b5,
RTL 49c64ef), each one `make signoff` with `signoff run` at both levels. A bench figure comes from a bench run
(`+test=NAME`). Timing is sign-off's, from extracted parasitics with 5% OCV.

| target | limit | release 1.0 base | release 1.0 ECO | release 1.1 base | release 1.1 ECO | source |
|---|---|---|---|---|---|---|
| core clock | 833 ps at SS, 0.63 V, 100 C, 5% OCV | met, WNS +7.9 ps (estimate) | met, WNS +4.9 ps (estimate) | met, WNS +2.6 ps (estimate) | met, WNS +2.5 ps (estimate) | `signoff run`, slack |
| hold | met at SS and FF | met, +0.8 ps at FF (estimate) | met, +1.4 ps at FF (estimate) | met, +2.2 ps at FF (estimate) | met, +1.4 ps at FF (estimate) | `signoff run`, slack |
| throughput | one result per cycle | 100% | 100% | 100% | 100% | `+test=workload` |
| latency | fixed, at most 11 cycles | 10 cycles, spread 0 | 10 cycles, spread 0 | 10 cycles, spread 0 | 10 cycles, spread 0 | `+test=workload` |
| SLVT cells | at most 25% | 13.6% of 72,202 cells | 13.7% of 72,232 cells | 8.0% of 66,997 cells | 8.1% of 67,021 cells | `scripts/check_slvt.tcl` |
| outline | rectangle, height to width 1.3, 53% starting utilization | core 145.584 by 190.08 um (frozen), 1.306, 53.25% at the start | the same | the same | the same | `scripts/check_utilization.tcl` |
| west request inputs | 333 ps input delay | met; port registers within 24.9 ps of the mean clock arrival (30 ps allowed) | met; within 24.7 ps | met; within 24.3 ps | met; within 24.8 ps | `signoff run`, `scripts/check_port_skew.tcl` |
| east result outputs | 417 ps output delay | met | met | met | met | `signoff run` |
| south credit inputs | 450 ps input delay | met | met | met | met | `signoff run` |
| signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | `signoff run`, routing |
| global-routing overflow | none on any layer | 0 | 0 (incremental routes) | 0 | 0 (incremental routes) | flow |
| static IR drop | 3% per rail | 1.78% VDD, 1.74% VSS (estimate) | 1.78% VDD, 1.74% VSS (estimate) | 1.78% VDD, 1.74% VSS (estimate) | 1.78% VDD, 1.74% VSS (estimate) | `signoff run`, ir |
| cells | about 50,000 placed (first estimate), corrected to about 72,000 in doc/plan.rst | 72,202 placed (64,514 after synthesis) | 72,226 placed | 66,997 placed (64,514 after synthesis) | 67,021 placed | `signoff run`, size, placement |
| clock slew | 60 ps at TT (sign-off), 60 ps on every tree pin at SS (SDC) | 42.7 ps at TT; 52.6 ps at SS, 50.5 ps at FF on every tree pin | tree frozen; 52.6 ps at SS, 50.5 ps at FF | 44.2 ps at TT; 58.2 ps at SS, 48.0 ps at FF on every tree pin | tree frozen; 44.5 ps at TT; 58.1 ps at SS, 48.3 ps at FF | `signoff run`, `scripts/check_clock_tree.tcl` |
| data slew | 320 ps | met | met | met | met | `signoff run`, electrical |
| ECO | at most 80 cells added, 150 moved | | 30 added (29 of the patch, 1 delay cell), 0 moved | | 24 added, 0 moved | ECO report; `signoff run`, frozen, goals |
| ECO equivalence | proved against the patched RTL | | proved; clock tree, macros, pins and placement unchanged | | proved; clock tree, macros, pins and placement unchanged | `signoff run`, equiv, rtl, frozen |
| cell area (1.1 goal) | at most 10,100 um2 | 10,731.5 um2 | 10,735.4 um2 | 9,635.7 um2 | 9,639.4 um2 (recorded, no bound) | `signoff run`, goals |
| standard-cell power (1.1 goal) | at most 31.5 mW at TT on the workload | 34.3 mW (estimate) | 120.87 mW in all (estimate) | 30.879 mW (estimate) | 30.905 mW (estimate, recorded, no bound) | `signoff run`, power, goals |
| placed cells (1.1 goal) | at most 69,500 | 72,202 | 72,226 | 66,997 | 67,021 (recorded, no bound) | `signoff run`, goals |

The clock tree aims of release 1.1 (mean `core_clk` insertion 250 ps, register skew 40 ps, every tree pin 55 ps at
SS) are not met, as the status above says.

## Using it

The tools are the ones installed on the build machine: Yosys (with read_slang), OpenROAD, Verilator, KLayout and the
ASAP7 platform under `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project needs and does not
contain. Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the CI test (about 25 minutes on 8 threads): bench, design and lock checks, mutants and coverage, the flow through global placement, the project's floorplan and scan checks, signoff's early run on the placed database, and the ECO revision's bench and mutants on the patched sources |
| `make flow-place` | synthesis, floorplan, power grid, scan, global and detailed placement, each stage with a checkpoint in `build/adamite_fld/` |
| `make flow-final` | the clock tree, global and detailed routing, extraction, the repair on extracted parasitics, a last stage in place (sizing of the worst paths, threshold voltage stepped for leakage and for hold, split of nets near the slew limit), finishing and the GDS |
| `make flow-views` | the hand-off views: LEF, Liberty at SS and FF (one session each), SDC and SPEF |
| `make final-checks` | the project's checks of the final layout: clock tree (latency, skew and slew at every tree pin) in both modes, port register skew against 30 ps, scan flush of every chain, four-state reset simulation |
| `make signoff` | both revisions: every base stage to GDS and the views, the project's own checks and `signoff run` in full, then the ECO on the base's final database with the same checks and its own `signoff run`; fails if any step failed (several hours; `SIGNOFF_FLAGS=--record` records runs/signoff.csv) |
| `make flow-report`, `make flow-picture` | placement report, trial global route and the pictures in `runs/` |
| `make eco-src`, `make eco-check-function` | the ECO revision's sources (eco/*.patch applied to a copy in build/eco/src), then its bench and mutants against signoff/adamite_fld_eco.toml |
| `make eco-cancel-equiv` | the proof that the ECO mutant draw's surviving `cancel` term of the bank sequencer changes no output or register (runs/eco-1.rst) |
| `make flow-breakdown` | the workload on the final netlist for activity, then the hold delay cells, clock tree, data buffers and power by group and unit of the final layout (runs/breakdown-1.rst) |
| `make model` | the Murphi models of the window and maintenance protocol (needs the Debian package rumur; not part of CI) |

`build/` may be a link to a scratch disk. A stage is rebuilt when the content of its inputs changes.

## Documents

- doc/plan.rst: the specification of the block, with its units, pipeline, floorplan, clocks, resets, test and power.
- doc/interface.rst: everything visible at the ports and registers, detailed enough to verify from.
- doc/design_review.rst: faults found in the plan, their fixes and the tests that cover them.
- doc/model_check.rst: the Murphi models, what they cover and what they leave out.
- runs/runs.rst: the table of implementation runs and a record of each run that decided something.
