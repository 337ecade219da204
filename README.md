# Adamite-FLD

Adamite-FLD is the session-symmetric flow dispatcher of an inline inspection processor. Every cycle of its 1.2 GHz core
clock it takes one 480-bit request (an IPv6 five-tuple, a NAT-translated endpoint, a packet handle and flags), looks the
session up in a four-way, 2,048-entry pin table held in eight SRAMs, and returns a 96-bit result naming one of 64
engines, exactly ten cycles later. Both directions of a session, including a NAT-translated reply, reach the same
engine. New sessions are steered away from engines with too much outstanding work, which the engines report back as
credits on their own 1.0 GHz clock. The block is built flat in ASAP7 with the project's own Yosys and OpenROAD flow.

![Placement of adamite_fld](runs/adamite_fld_place.png)

The picture is the detailed placement of run place-2 (see runs/runs.rst): the eight pin-table macros in two rows with
their way channels, the request band between the rows, and the counter memories by the credit pins on the south edge.

## Status

The design is not signed off. As of commit 1fe7284 (RTL, bench and flow), the RTL is complete at full size and
passes its testbench, mutants and coverage, and the flow places it at the real clock, but setup timing after placement
is still 130 ps short at the slow corner. The clock tree, routing, GDS, the whole sign-off run and the ECO have not been
run on the design. RTL freeze has not been declared.

| item | state |
|---|---|
| specification, review table, Murphi models | written; both models pass (`make model`, about four minutes) |
| RTL | complete, `IT_ENTRIES` = 64 (runs/synth-1.rst) |
| testbench | twelve runs pass; mutants 29 of 30 and 20 of 20 caught; coverage 100% of lines and 99.6% of branches |
| placement at 833 ps | WNS -129.8 ps, TNS -2.0 ns at SS (place-2), target for this stage -42 ps |
| clock tree, routing, GDS, hand-off views | scripts written; the tree was tried on the place-1 database and broke down after global route (runs/cts-trial-1.rst); routing, GDS and views not run |
| `signoff run` in full | not run; CI runs its lock, design, bench, mutants and coverage checks and its early run |
| ECO revision | not started; `signoff/adamite_fld_eco.limits.toml` is locked but has no configuration yet |

The design is one flat level, so no flat timing across a hierarchy is needed. One mutant survives: a read enable of
the returned-counter memory stuck at 1, which changes only which reads are made and never an output, so no test at the
ports can catch it. A second one, a sequencer cancel term, was proved equivalent by signoff and replaced. An RTL assertion in the pending window can fire in a
random-start simulation before the core's internal reset has taken effect (seen with Verilator seed 9, not in the
twelve runs), because the assertion is only masked by the internal reset.

## Targets

Figures name the run that gave them: a bench run (`+test=NAME`) or a flow run recorded in runs/runs.rst. Timing before
the clock tree uses ideal clocks, and figures that involve the SRAMs rest on their typical-only views, so they are
estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 833 ps at SS, 0.63 V, 100 C, 5% OCV | WNS -129.8 ps, TNS -2.0 ns after placement (not met) | place-2 |
| hold | met at SS and FF | -0.9 ps at placement with ideal clocks; not repaired or checked at FF | place-2 |
| throughput | one result per cycle | 100% | `+test=workload` |
| latency | fixed, at most 11 cycles | 10 cycles, spread 0 | `+test=workload` |
| SLVT cells | at most 25% | 11.2% of 66,227 cells | place-2, `scripts/check_slvt.tcl` |
| outline | rectangle, height to width 1.3, 53% starting utilization | 146.4 by 190.1 um core, 1.298, 53.1% at the start, 56.3% placed | place-2, `scripts/check_utilization.tcl` |
| west request inputs | 333 ps input delay | constrained; slack not reported separately | place-2 |
| east result outputs | 417 ps output delay | constrained; slack not reported separately | place-2 |
| south credit inputs | 450 ps input delay | constrained; slack not reported separately | place-2 |
| signal routing layers | M1 to M7 | trial global route on M2 to M7 | place-2 |
| global-routing overflow | none on any layer | 0 (trial global route, 33.2% usage) | place-2 |
| static IR drop | 3% per rail | not run | |
| cells | about 50,000 placed | 66,237 placed (65,827 after synthesis) | place-2 |
| ECO | at most 80 cells added, 150 moved | not started | |

## Using it

The tools are the ones installed on the build machine: Yosys (with read_slang), OpenROAD, Verilator, KLayout and the
ASAP7 platform under `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project needs and does not
contain. Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the CI test (about 20 minutes on 8 threads): bench, design and lock checks, mutants and coverage, the flow through global placement, the project's floorplan and scan checks, and signoff's early run on the placed database |
| `make flow-place` | synthesis, floorplan, power grid, scan, global and detailed placement, each stage with a checkpoint in `build/adamite_fld/` |
| `make flow-report` | placement report, trial global route and the pictures in `runs/` |
| `make model` | the Murphi models of the window and maintenance protocol (needs the Debian package rumur; not part of CI) |

`build/` may be a link to a scratch disk. A stage is rebuilt when the content of its inputs changes.

## Documents

- doc/plan.rst: the specification of the block, with its units, pipeline, floorplan, clocks, resets, test and power.
- doc/interface.rst: everything visible at the ports and registers, detailed enough to verify from.
- doc/design_review.rst: faults found in the plan, their fixes and the tests that cover them.
- doc/model_check.rst: the Murphi models, what they cover and what they leave out.
- runs/runs.rst: the table of implementation runs and a record of each run that decided something.
