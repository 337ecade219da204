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

STATUS_TEXT

## Targets

TARGET_TABLE

## Using it

The tools are the ones installed on the build machine: Yosys (with read_slang), OpenROAD, Verilator, KLayout and the
ASAP7 platform under `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project needs and does not
contain. Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the CI test: bench, design and lock checks, mutants and coverage, the flow through global placement, the project's floorplan and scan checks, and signoff's early run on the placed database |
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
