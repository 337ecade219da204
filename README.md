# Adamite-FLD

Adamite-FLD is the session-symmetric flow dispatcher of an inline inspection processor. Every cycle of its 1.2 GHz core
clock it takes one 480-bit request (an IPv6 five-tuple, a NAT-translated endpoint, a packet handle and flags), looks the
session up in a four-way, 2,048-entry pin table held in eight SRAMs, and returns a 96-bit result naming one of 64
engines, exactly ten cycles later. Both directions of a session, including a NAT-translated reply, reach the same
engine. New sessions are steered away from engines with too much outstanding work, which the engines report back as
credits on their own 1.0 GHz clock. The block is built flat in ASAP7 with the project's own Yosys and OpenROAD flow.

![Routed layout of adamite_fld](runs/adamite_fld_layout.png)

The picture is the final layout of run route-5, drawn by `make flow-picture` (route-6 to route-9 have the same
floorplan): the eight pin-table macros by way and bank with their pin edges (dark) facing the way channels, the
issued and returned counter memories on the south edge, the standard-cell density in green, and the pins by edge.

## Status

The design is not signed off. Release 1.0 goes out from route-8b, the best routed database of the base revision, which
gives `SIGNOFF PASS` for adamite_fld (28 checks passed). It is not the result of one clean run, one of the project's
own checks still fails, and the ECO revision has no layout:

- Route-8b is route-8's repaired database (route-8 is `make signoff` from a clean checkout with an empty build folder
  at commit 9e23404, its repair stage rerun at 21c970f) taken through `make` again from the sizing stage on, with the
  sizing stage of commit 59299ef. That stage now also works hold misses off by slower threshold voltage and splits
  nets that extraction puts near the slew limit, which cleared route-8's two misses (hold -0.22 ps, data slew 320.5
  ps at FF). runs/route-9.rst has the record.
- The clean run of this code, route-9 (`make signoff` from an empty build folder at 1ac2fb6, with the new steps from
  4431cf5), stopped at the repair stage: one router marker, an M3 spacing to a VDD via stack of the grid at a net
  that the stage had taken up without changing it, stayed through every round of rerouting in three runs of the
  stage. The net was taken up because a threshold-voltage swap inside the incremental global route takes up the
  cell's nets. So no clean `make signoff` of this code has reached the GDS.
- Clock-tree slew at SS. Sign-off's clock-pin slew at TT passes (42.5 ps), but the project's own check finds 5 tree
  pins over the SDC's 60 ps at SS (worst 65.8 ps) and 2 at FF, all loads of one level net whose routed resistance the
  clock-tree stage's estimate reads 16 ps low. Three kinds of change did not clear it (runs/cts-2.rst).
- ECO revision. The patch, its bench and mutants, its sign-off configuration and the ECO scripts are in place. By
  hand on route-7 the patch (26 cells added, 0 moved) and its timing stage routed clean with setup +1.3 ps in the
  flow's extraction. Through `make` on route-8 the patch (28 cells added, 0 moved) routed clean, but its timing stage
  left setup -7.6 ps in its estimate and 8 router markers in the refresh queue's compare field, and on route-8b it
  stopped at the same markers (runs/eco-1.rst). So the ECO revision has no layout, views or sign-off run.

runs/signoff.csv holds route-8b's figures. Every sign-off check passes on route-8b, among them setup and hold at every
corner and mode, data and clock-pin slew, equivalence, the rtl comparison, crossings, DRC, LVS, the power grid and
static IR drop, the bench, coverage and mutants; so do the project's scan flush of all 17 chains, four-state reset
simulation, port register skew, SLVT share, utilization and floorplan and scan checks. Each open item stands in
`signoff/pending` with its figure.

| item | state |
|---|---|
| specification, review table, Murphi models | written; both models pass (`make model`, about four minutes) |
| RTL | complete and frozen at 49c64ef, `IT_ENTRIES` = 64 (runs/synth-1.rst) |
| testbench | twelve runs pass, three of them from a random start (seeds 9, 23, 11); mutants 29 of 30; coverage 100% of lines and 99.6% of branches |
| layout | route-8b: GDS and views, 0 router violations, setup +8.3 ps and hold +0.9 ps after extraction; route-9 (clean run) stopped at the repair stage |
| `signoff run` in full | route-8b: `SIGNOFF PASS` for adamite_fld, 28 passed; the project's clock-tree slew check fails |
| ECO revision | patched bench and mutants pass; on route-7 the patch and its timing stage routed clean by hand; on route-8 the timing stage failed on router markers; no layout |

The design is one flat level, so no flat timing across a hierarchy is needed. One mutant survives in every draw: a
read enable of the returned-counter memory stuck at 1, which changes only which reads are made and never an output,
so no test at the ports can catch it. In the ECO draw a second one, a `cancel` term of the bank sequencer stuck at 1,
is reported as a survivor when signoff's own proof of it times out; an equivalence proof of the sequencer module in
Yosys, run outside the project's scripts, found that it changes no output or register. The power and IR figures and
every path through an SRAM rest on the SRAMs' typical-only views, so they are estimates.

## Targets

Figures are from route-8b with `signoff run` (sizing stage and later at commit 59299ef, RTL 49c64ef), or from a bench
run (`+test=NAME`). Timing is sign-off's, from extracted parasitics with 5% OCV. The ECO revision has no layout, so it
has no column.

| target | limit | base revision (route-8b) | source |
|---|---|---|---|
| core clock | 833 ps at SS, 0.63 V, 100 C, 5% OCV | met, WNS +8.3 ps (estimate) | `signoff run`, slack |
| hold | met at SS and FF | met, +0.9 ps at FF (estimate) | `signoff run`, slack |
| throughput | one result per cycle | 100% | `+test=workload` |
| latency | fixed, at most 11 cycles | 10 cycles, spread 0 | `+test=workload` |
| SLVT cells | at most 25% | 13.7% of 71,951 cells | `scripts/check_slvt.tcl` |
| outline | rectangle, height to width 1.3, 53% starting utilization | core 145.584 by 190.08 um (frozen), 1.306, 53.25% at the start | `scripts/check_utilization.tcl` |
| west request inputs | 333 ps input delay | met; port registers within 27.1 ps of the mean clock arrival (30 ps allowed) | `signoff run`, `scripts/check_port_skew.tcl` |
| east result outputs | 417 ps output delay | met | `signoff run` |
| south credit inputs | 450 ps input delay | met | `signoff run` |
| signal routing layers | M1 to M7 | M2 to M7 | `signoff run`, routing |
| global-routing overflow | none on any layer | 0 | flow, 7_1_groute |
| static IR drop | 3% per rail | 1.74% VDD, 1.78% VSS (estimate) | `signoff run`, ir |
| cells | about 50,000 placed (first estimate), corrected to about 72,000 in doc/plan.rst | 71,951 placed (64,514 after synthesis) | `signoff run`, size |
| clock slew | 60 ps at TT (sign-off), 60 ps on every tree pin at SS (SDC) | 42.5 ps at TT; 65.8 ps at SS on 5 tree pins (not met) | `signoff run`, `scripts/check_clock_tree.tcl` |
| data slew | 320 ps | met | `signoff run`, electrical |
| ECO | at most 80 cells added, 150 moved | patch: 26 added, 0 moved on route-6 and route-7, 28 added, 0 moved on route-8 and route-8b; no finished layout (not met) | runs/eco-1.rst |

## Using it

The tools are the ones installed on the build machine: Yosys (with read_slang), OpenROAD, Verilator, KLayout and the
ASAP7 platform under `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project needs and does not
contain. Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the CI test (about 25 minutes on 8 threads): bench, design and lock checks, mutants and coverage, the flow through global placement, the project's floorplan and scan checks, signoff's early run on the placed database, and the ECO revision's bench and mutants on the patched sources |
| `make flow-place` | synthesis, floorplan, power grid, scan, global and detailed placement, each stage with a checkpoint in `build/adamite_fld/` |
| `make flow-final` | the clock tree, global and detailed routing, extraction, the repair on extracted parasitics, a last stage in place (sizing of the worst paths, hold by threshold voltage, split of nets near the slew limit), finishing and the GDS |
| `make flow-views` | the hand-off views: LEF, Liberty at SS and FF (one session each), SDC and SPEF |
| `make final-checks` | the project's checks of the final layout: clock tree (latency, skew and slew at every tree pin) in both modes, port register skew against 30 ps, scan flush of every chain, four-state reset simulation |
| `make signoff` | both revisions: every base stage to GDS and the views, the project's own checks and `signoff run` in full, then the ECO on the base's final database with the same checks and its own `signoff run`; fails if any step failed (several hours; `SIGNOFF_FLAGS=--record` records runs/signoff.csv) |
| `make flow-report`, `make flow-picture` | placement report, trial global route and the pictures in `runs/` |
| `make eco-src`, `make eco-check-function` | the ECO revision's sources (eco/*.patch applied to a copy in build/eco/src), then its bench and mutants against signoff/adamite_fld_eco.toml |
| `make model` | the Murphi models of the window and maintenance protocol (needs the Debian package rumur; not part of CI) |

`build/` may be a link to a scratch disk. A stage is rebuilt when the content of its inputs changes.

## Documents

- doc/plan.rst: the specification of the block, with its units, pipeline, floorplan, clocks, resets, test and power.
- doc/interface.rst: everything visible at the ports and registers, detailed enough to verify from.
- doc/design_review.rst: faults found in the plan, their fixes and the tests that cover them.
- doc/model_check.rst: the Murphi models, what they cover and what they leave out.
- runs/runs.rst: the table of implementation runs and a record of each run that decided something.
