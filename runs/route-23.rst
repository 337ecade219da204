route-23: hash-tree cells at half size, hold steps at the launching flop
========================================================================

Route-21 (runs/route-19.rst) ended with sign-off's setup at +0.871 ps and hold at -0.126 ps at one memory write-data
pin, and with 31.698 mW in the standard cells against the 31.5 mW goal. This record covers the changes made for
both, the runs that tried them, and the release attempts that followed.

Hold at a memory input with no gate left to slow
------------------------------------------------

A probe on route-21's final database (its own extraction, the flow's timer) read the hold path into
``u_pin_table.g_way[1].g_bank[0].u_sram.u_macro/wd_in[13]`` at FF::

   u_maint.g_bank[0].u_sequencer.g_hold[1].held_word[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   32.8
   hold7443/Y (HB4xp67_ASAP7_75t_R)                                                        37.4
   _066355_/Y (OR3x1_ASAP7_75t_R)                                                           11.5
   _066356_/Y (OA211x2_ASAP7_75t_R)                                                         15.7
   _066357_/Y (NOR2x1_ASAP7_75t_R)                                                           7.4
   place1166/Y (BUFx6f_ASAP7_75t_R)                                                         13.7
   ...                                                                        -0.1   slack (VIOLATED)

Every gate of the path is at RVT already, so the sizing stage's hold step (a slower threshold voltage on a gate of
the path) had nothing to step, and the pin's own setup (44.4 ps on that extraction) is under the 60 ps that the
flow asks before a delay cell at a memory input. The path through the flop has 426.6 ps of setup, and the flop's
D input 431.3 ps. The hold step now steps the launching flop itself (LVT to RVT, SLVT to LVT) where a path has no
gate left to step, when every path through the flop's data inputs and outputs keeps the setup room once the flop
has stepped. On route-21's final database that took the pin to +8.0 ps and the worst hold from -0.13 to +1.01 ps
at FF, with the setup unchanged, by stepping seven flops.

A trial of the sizing stage with that step and a hold margin of 2 ps (route-21c, route-21's repaired database, six
threads) showed a second fault: the hold steps took the worst setup from 9.0 to 6.4 ps, because a gate is stepped
where its worst setup path has 10 ps of room before the step, and nothing read it after. In the sizing and ECO
stages every step is now read again once made and taken back where that path fell under the room (e963840).
Route-21c's sizing stage was then stopped by the kernel's out-of-memory killer during its second detailed route
(it ran beside two other routes), so it has no final figures.

Power of the hash trees
-----------------------

Sign-off's power check on route-21 gives each instance's power at TT on the workload. Summed by cell:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - SDFHx1 (scan flops)
     - 8,031
     - 7.386
     - 1.691
     - 9.100
   * - XNOR2x2
     - 11,045
     - 3.773
     - 3.545
     - 7.325
   * - BUFx8
     - 1,093
     - 1.144
     - 2.004
     - 3.152
   * - BUFx2
     - 3,593
     - 0.489
     - 2.054
     - 2.545
   * - XOR2x2
     - 2,131
     - 0.670
     - 0.433
     - 1.104

The standard cells draw 16.651 mW internal, 14.946 mW switching and 0.101 mW leakage, so the leakage step could
never give the 0.2 mW that were missing. The XOR and XNOR cells of drive 2 carry 4.4 mW of internal power. The flow
bars every ``*xp*`` cell, as the platform does, so synthesis never takes XNOR2xp5 or XOR2xp5. On the kit's TT tables, at a 20 ps input slew, those take 40%
of the drive-2 cells' internal energy per transition (0.146 against 0.361 fJ at 1.5 fF, 0.147 against 0.367 at 3 fF),
with the same input capacitance within 0.07 fF, and XNOR2xp5 has the same delay as XNOR2x2 up to about 3 fF. On
route-21's final database 10,871 of the 13,176 cells drive one pin, and 12,335 have 60 ps or more of setup slack at
SS (8,298 have 100 ps).

Synthesis with the two cells allowed (synth-2, a trial that went no further than synthesis) mapped 12,864 XOR and
XNOR cells at half size (3,844 of the XNORs at SLVT) and 16 at drive 1 or 2, where the flow's synthesis has 13,188
at drive 1 or 2, and took the area from 8,649.5 to 8,261.7 um2. That changes
every stage after it, so the flow takes the other way: the repair stage, before its own repair and its reroute of
the whole block, gives the half-size cell to every XOR2x2 and XNOR2x2 with 100 ps of setup slack at SS whose input
drivers keep 80 ps, and takes it back where the output then falls under 80 ps or its net over 256 ps of slew
(ccd0abf). The first version did not ask the drivers. On route-18's routed database its 10,891 changes lowered the
worst slack by a fraction of a ps through the input capacitance at drivers on the worst path (the half-size cells'
pins differ by up to 0.07 fF), and the step took every change back. A probe of the first 2,000 changes showed why
the output check is needed too: one XNOR2xp5 at the end of a 16.9 fF wire gave 527 ps of slew and took its path
from +40.0 to -113.3 ps. With the drivers asked, 8,739 cells were tried on route-18's routed database, 3,956 went
back, 2,152 were left for their drivers, and 4,783 kept the half-size cell; the worst slack moved by 0.012 ps.

Route-23
--------

Route-23 is route-18's routed database through the repair, sizing and finishing stages of the present flow
(e963840), by hand on six threads (``make`` with the routed database marked old), then ``signoff run --only
slack,clocks,power,goals``. The route stage database of a clean run at e963840 (route-25, below) is byte-identical
to route-18's, so route-23 is what a clean run of this flow gives, as far as the repair stage repeats.

Repair stage (3,389 s, beside other runs)::

   power: 8739 cells with 100 ps of setup slack took the smaller cell, 3956 of them returned, 2152 left for a
     driver under 80 ps, setup -68.3 ps
   nets of changed cells routed globally: 8034
   nets routed again along their guides: 67720, nets without guides: 0
   == repaired, rerouted, extracted
   worst slack max -17.8
   tns max -29.7
   cells added 22, resized 4216, threshold voltage swapped 606, with new connections 4512
   nets rerouted 67720, router violations left 0

The whole-block reroute was clean. It left the reply hash's compare at -17.8 ps (route-21: -6.9 ps) and hold at
-2.3 ps at FF. Sizing stage (2,021 s, one run, no pin without access)::

   15 cells sized up: _070104_, _068344_, ... clkbuf_leaf_76_core_clk_regs, clkbuf_leaf_69_core_clk_regs, ...
   sized in place: setup 6.2 ps at ss, hold -2.3 ps
   leakage: 11383 cells at a slower threshold voltage; cells at SLVT 5391, LVT 17867, RVT 48269
   hold: 55 endpoints under 2.0 ps at ff, 59 threshold-voltage steps: ...
     u_maint.g_bank\[0\].u_sequencer.g_hold\[1\].held_word\[13\]$_DFF_P_, ...
   threshold voltage stepped for hold: setup 6.6 ps at ss, hold 2.0 ps
   nets rerouted 617, 47 of them with a pin on a new cell

The finishing stage read setup +2.6 ps and hold +2.2 ps. Sign-off (``signoff run --only
slack,clocks,power,goals``; the goal items that other checks measure could not be judged in that run):

.. list-table::
   :header-rows: 1

   * - item
     - route-23
     - route-21
   * - setup at SS
     - +2.583 ps (``p0_request_q[85]`` to ``u_hash_reply.tuple_q[129]``)
     - +0.871 ps
   * - hold at FF
     - +2.241 ps (``held_word[32]`` of bank 0's hold 3 to way 3 bank 0's ``wd_in[32]``)
     - -0.126 ps
   * - clocks (16 items)
     - pass; port registers within 24.3 ps of the mean at SS
     - pass
   * - power at TT (estimate)
     - 117.45 mW, 86.571 mW in the memories, 30.879 mW in the standard cells
     - 118.3 mW, 31.698 mW in the standard cells
   * - leakage
     - 1.391 mW in all
     -

The power goal (at most 31.5 mW) is met, with 0.62 mW to spare, and its row left the pending list (f2e303e).

The ECO on the new bases
------------------------

Eco-11 is the ECO stages (676583a) on route-21's final database, by hand on six threads. The patch (24 cells, 0
moved) and its reroute of 1,032 nets were clean; the timing stage's swaps and sizing left -2.7 ps on the touched
paths, and the finishing stage read -10.4 ps at bank 0's refresh queue keys and hold -0.4 ps at FF at
``wd_in[13]`` of way 1's bank 0 (the ECO stage of 676583a did not yet step launching flops). The worst path starts at
way 0's ``lookup_orientation`` register and runs through the new XOR and AO21 and the table hit into
``u_maint.g_bank[0].u_refresh_queue.g_slot[0].key[53]``; in route-21's base the worst path into that register had
36.9 ps, from way 1's match register.

Eco-12 is the ECO stages of e963840 on route-23's final database, by hand on six threads::

   setup slack from the match registers before the patch (ps): 0 61.5 1 37.3 2 93.0 3 99.5; the copy goes to way 1
   cells added 24, moved 0
   nets rerouted 1024, 64 of them with a pin on a new cell
   routed, extracted: setup -75.1 ps, hold 12.2 ps on the paths through 64 touched nets
   pass 1: 35 cells took SLVT: ...
   pass 1: 28 cells sized up: ...
   pass 2: 4 cells took SLVT: place1521, place1523, _083214_, _083213_
   sized: setup 6.6 ps on the touched paths, worst 2.5 ps
   hold: 7 endpoints under 2 ps at ff, 7 threshold-voltage steps: ...,
     u_maint.g_bank\[0\].u_sequencer.g_hold\[3\].held_kept_modify$_DFF_P_
   nets rerouted 206, 71 of them with a pin on a new cell
   router violations left 0
   0 delay cells added for hold; the finishing stage extracts the result

Its finishing stage read setup +2.5 ps (the base's own reply-hash compare, ``u_hash_reply.tuple_q[129]``), +5.1 ps at
the refresh queue keys (``u_maint.g_bank[0].u_refresh_queue.g_slot[2].key[42]``) and hold +1.4 ps at FF, with 24
cells added and none moved. This time the sizing pass could take 28 cells up (eco-11: 13), among them the way
registers that start the new paths. Sign-off's ECO configuration, run with ``--only slack,clocks,frozen``, passed all
three: setup +2.509 ps at SS, hold +1.392 ps at FF (``held_word[2]`` of bank 0's hold 3 to way 3 bank 0's
``wd_in[2]``), every clock item, and the frozen clock tree, placement, pins and outline with the flop's threshold
voltage step among the changes.

Release attempts
----------------

Route-24 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at 676583a, started at 03:22 UTC. It was
stopped in its global-route stage once route-21c showed the hold steps' setup loss, and route-25 started at e963840
at 03:52 UTC. Route-25's tree stage and routed databases were byte-identical to route-18's, and its repair stage's
first step repeated route-23's (8,739 tried, 3,956 returned). With route-23's power figure the pending list's power
row would have stood under nothing that fails, and sign-off's help says such a row must be removed, so route-25 was stopped in its repair
stage and route-26 started from a clean checkout at f2e303e at 05:15 UTC, on eight threads.

Route-26 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at f2e303e with an empty build folder, on
eight threads, started at 05:15 UTC and not moved. Its repair stage's report, its sizing stage's report and its
finishing stage's report are identical to route-23's (the sizing stage ran once, 1,507 s). Every base step passed:
the project's checks on the final layout (clock tree at both modes, port register skew, scan flush of all chains,
reset simulation, SLVT share, utilization and outline, floorplan and scan targets, constraints, macros and supplies),
and ``signoff run`` gave::

   SIGNOFF PASS adamite_fld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +2.583 ps at SS, hold +2.241 ps at FF, 9,635.7 um2 of cells, 66,997 placed cells, 117.45 mW at TT of
which 30.879 mW in the standard cells, and 1.78% of IR drop (the power, drop and every path through an SRAM are
estimates on the typical-only SRAM views).

The end of the working session stopped route-26 at 08:12 UTC in its ECO patch stage's detailed route, with the ECO
synthesis done. Its ECO steps were then run again in the same clone and build folder, still at f2e303e, with ``make
-k eco-views eco-checks eco-flow-checks eco-signoff-run SIGNOFF_FLAGS=--record`` on eight threads. That kept the ECO
synthesis and the base and ran every ECO stage from its start. The patch and timing stages printed eco-12's lines
above to the figure (24 cells added, 0 moved, 1,024 and 206 nets rerouted, 0 router violations, 0 delay cells), and
every project check passed on the ECO's final layout: the clock tree in both modes (worst tree pin 58.1 ps at SS and
48.3 ps at FF, against 60), port registers within 24.8 ps of the mean, the scan flush of all 17 chains, the reset
simulation, SLVT 8.1% of 67,021 cells, utilization and outline, floorplan and scan targets, constraints, macros and
supplies. ``signoff run`` on the ECO configuration gave::

   SIGNOFF PASS adamite_fld_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +2.509 ps at SS, hold +1.392 ps at FF, 24 cells added, 0 moved and 69 resized, 9,639.4 um2 of cells,
117.47 mW at TT (30.905 mW in the standard cells) and 1.78% of IR drop (estimates), mutants 29 of 30. Route-26 thus
passes at both levels, but its ECO level came from a second ``make`` in the same folder, not from the one ``make
signoff`` that a release needs, so route-27 repeats the whole run.

Release 1.1
-----------

Route-27 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at 4ee09b5 with an empty build folder, on
eight threads, started at 08:36 UTC and not moved. Since f2e303e only the README, the documents and the run records
had changed. Its tree stage, routed, repaired, sized and final databases are byte-identical to route-26's, and so is
the ECO revision's final database::

   7_2_route.odb   4df3976d37d58e7e7a4b760885c87789   (route-26 and route-27)
   6_final.odb     006e6736567c79538f2cb635134b82fa   (route-26 and route-27)
   eco 6_final.odb e6ff984dd9b9b12d03ed82d3cf8a3577   (route-26 and route-27)

Every step passed (``make signoff: every step passed``), every project check passed on both final layouts, and
``signoff run`` gave::

   SIGNOFF PASS adamite_fld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS adamite_fld_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with route-26's figures above at both levels. Route-27 is release 1.1, and its ``--record`` wrote runs/signoff.csv.
The README's layout picture was drawn by ``make flow-picture`` on route-26's final database, which is the same file.

Mutants: 29 of 30 caught at both levels in both runs, the returned-counter memory's read enable stuck at 1 surviving
as before. The control draw differs. In route-26's base run sign-off's proof found the sequencer's ``cancel`` term
``state_q == STATE_WRITE`` stuck at 1 equivalent (20 of 20 caught, 1 proved equivalent), and in route-27's base run
and both ECO runs it left it undecided, so it counted as a survivor (19 of 20, against a limit of 70%). ``make
eco-cancel-equiv`` proves that mutant equivalent, and its script run by hand on the base's sources (``ECO_SRC=. yosys
-c eco/cancel_equiv.tcl``) proves the base's identical sequencer too::

   Equivalence successfully proven!

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route-12)
     - release 1.1 (route-27)
   * - setup at SS, base / ECO (ps)
     - +7.874 / +4.916
     - +2.583 / +2.509
   * - hold at FF, base / ECO (ps)
     - +0.83 / +1.364
     - +2.241 / +1.392
   * - cell area (um2)
     - 10,731.5
     - 9,635.7
   * - placed cells
     - 72,202
     - 66,997
   * - standard-cell power at TT (mW, estimate)
     - 34.3
     - 30.879
   * - ECO cells added / moved
     - 30 / 0
     - 24 / 0
   * - mean ``core_clk`` insertion at SS (ps)
     - 362.9
     - 372.1
   * - worst tree pin at SS (ps)
     - 52.6
     - 58.2

The ECO revision's worst setup path is the base's own (``p0_request_q[85]`` to ``u_hash_reply.tuple_q[129]``,
+2.509 ps against +2.583 ps). Release 1.0's worst ECO path, the configuration read from ``p5_config_address_q[1]`` to
``p6_datum_q[0]``, reads +31.3 ps in the ECO revision and +65.9 ps in the base in the flow's own timing on the SS
parasitics (not sign-off's), and the worst path into ``p6_datum_q`` +14.6 ps and +38.5 ps. Not met: the tree aims of
250 ps mean insertion, 40 ps of skew and 55 ps at every tree pin.
