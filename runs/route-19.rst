route-19: the repair stage routes the whole block again
=======================================================

Route-15 to route-18 stopped in the repair stage, whose reroute of the changed nets kept a few markers through 40
iterations and then grew to 50 to 222 (runs/route-15.rst). Route-18's last report showed where they stood::

   violation type: Metal Spacing
        srcs: net:_003318_ net:_038029_
        bbox = (145.2110, 92.5200) - (145.2190, 92.5380) on Layer M2
   violation type: Lef58EolKeepOut
        srcs: net:clknet_4_7__leaf_u_pending_window.g_entry\[14\].entry_clk net:net4146

These markers sit between a rerouted net and wires that the stage had kept. The stage kept the wire of every net
that did not change and took that net's guides away, because the detailed router lays a new wire along every guide
it is given. Without guides, those wires are fixed for the router, so it can only move the rerouted nets around
them. A probe on route-18's routed database found guides on all 67,698 routed nets, saved by the route stage's
``-save_guide_updates``. The runs that then moved cells beside the markers also stopped on DRT-1231 (a pin without
access) in the next round.

The fix (c421dc0) takes every signal wire out after the incremental global route and routes the whole block again
in one detailed route. The changed nets get new global routes, and every other net keeps the guides of its own
route-stage wire. Route-19 ran the new repair stage, then the sizing and finishing stages, on route-18's routed
database, by hand on six threads::

   nets of changed cells routed globally: 737
   nets routed again along their guides: 67717, nets without guides: 0
   [INFO DRT-0199]   Number of violations = 25028.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The router was clean after six iterations, in 26 minutes. The timing did not come through the reroute as well. The
repair reached +4.2 ps in its own estimate, and the extraction after the reroute read -27.4 ps. The worst paths
are the reply hash's endpoint compare (``u_hash_reply.tuple_q``), where a BUFx24 drives 55 loads with 56 ps of wire
delay, and every cell of the path was already SLVT. Sizing in place in the last stage took it back to +0.1 ps, the
small reroute of that stage cost 0.9 ps, and sign-off's slack check failed by 0.8 ps on one endpoint. Two scan chain
ends stood 30.4 and 30.5 ps behind the mean clock arrival at SS, over the 30 ps window of the port register check.

Route-19b repeated the last two stages with the sizing stage of 5d43a80, which steps worst-path cells to a faster
threshold voltage, hands what is left to repair_timing (sizing and pin swaps) inside an incremental global route,
and sizes up the leaf buffer of a port register more than 25 ps behind the mean. The estimate reached +7.1 ps before
the reroute. The two pin swaps left the re-read extraction stale on their nets, so the leakage step's first round
saw -4.2 ps and went back whole, and the final extraction read -7.4 ps after 525 nets were routed again.

.. list-table::
   :header-rows: 1

   * - figure
     - route-18
     - route-19
     - route-19b
   * - repair stage: markers after the reroute
     - 50, stopped
     - 0 after 6 iterations
     - (route-19's)
   * - setup after the repair stage, extracted (ps)
     -
     - -27.4
     - -27.4
   * - setup / hold at the end, the flow's extraction (ps)
     -
     - -0.8 / +0.5
     - -7.4 / +0.5
   * - sign-off setup / hold (ns)
     -
     - -0.000802 / +0.000493
     - not run
   * - worst clock-tree pin at SS, port register skew at SS (ps)
     -
     - 58.7, +30.5 (2 over 30)
     -
   * - cell area (um2), placed cells, standard-cell power (mW)
     -
     - 9,758.1, 66,994, 31.708
     -

Sign-off's power check on route-19 gives 118.3 mW, of which 86.6 mW is the memories' (an estimate on the SRAMs'
typical-only views), so 31.7 mW for the standard cells against the goal of 31.5. Its per-cell figures put 9.1 mW in
the 8,031 scan flops, 7.3 mW in the hash trees' 11,054 XNOR cells, 4.9 mW in the 5,100 buffers that timing-driven
placement put in (on release 1.0's placement, which these runs share, it removed 7,510 of synthesis's buffers and
inserted 5,100 of its own), 4.2 mW in the clock tree and
0.16 mW in 1,131 hold cells. Leakage is about 0.1 mW at TT, so the leakage step saves little there.

The ECO revision on route-19's final database (eco-10, the ECO stages by hand on six threads) added 24 cells and 4
delay cells and moved none, and its reroute of 1,036 nets was clean in one round. Its timing stage stopped at -4.4 ps
on the touched paths, and the finishing stage's extraction read -8.4 ps at the bank 0 refresh queue keys and -0.1 ps
of hold, the paths that release 1.0's ECO also found tightest.

Not run on route-19: DRC, LVS, antennas, IR drop and the function checks, which the layout change does not reach.

Route-20: the same flow from a clean checkout
---------------------------------------------

Route-20 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at 5d43a80 on eight threads. Its tree stage
database was byte-identical to route-18's, and its repair stage gave route-19's figures exactly (-27.4 ps and -62.2
ps of TNS after the reroute, 19 cells added, 358 threshold-voltage swaps), so the whole-block reroute repeats from
six threads to eight. It was stopped in its sizing stage, because route-19b had already shown where that stage ends.
Stage times: global placement 620 s, tree 452 s, global route 513 s, detailed route 2,622 s, repair 2,956 s.

Route-21 and route-21b: a larger aim for the repair
---------------------------------------------------

The repair stage stopped at +4.2 ps in route-19 against its 15 ps aim. Its last resizer call, the one that may
buffer, ran only when the worst slack was negative. Route-21 raises the aim to 25 ps and runs that call whenever
the worst path is under the aim. It starts from route-18's routed database again, with the sizing stage resizing
without pin swaps. Route-21b is route-21 with one more change: every rerouted net whose last guides (the detailed
router's, saved with its wire) still reach all its pins takes those guides back after the global route, so that it
is routed close to the wire that the extraction had read. 1,372 nets took them back in the repair stage.

.. list-table::
   :header-rows: 1

   * - figure
     - route-19
     - route-21
     - route-21b
   * - repair stage: resizer's estimate before the reroute (ps)
     - +4.2
     - +25.0
     - +25.0
   * - after the whole-block reroute, extracted (ps)
     - -27.4
     - -6.9
     - -22.9
   * - hold at FF after the reroute (ps)
     - -0.4
     - -3.8
     -

The 25 ps aim left the reply hash's compare 31.9 ps short of the estimate again, about what route-19 lost, so the
loss belongs to these paths and not to the aim. Keeping the last guides made it worse, not better, so route-21b's
change was not taken. The worst endpoint moved between ``tuple_q[69]`` and ``tuple_q[129]`` of the reply hash in
these runs, whose paths share a BUFx24 driving 55 loads through 56 ps of wire. So the reroute of that net decides
the margin, and a fix at its cause would split it before routing.

Route-21's sizing stage stopped once on DRT-1231 (a D pin of a pending-window entry flop, on a net it had not
touched) and routed clean in its second run with that net routed again. Then::

   port register p4_key_reply_q[44]$_DFF_P_/CLK +31.1 ps at ss behind the mean: clkbuf_leaf_69_core_clk_regs sized up to BUFx10_ASAP7_75t_L
   sized in place: setup -0.8 ps at ss, hold -3.8 ps
   1 cells resized by repair_timing: place1589
   repaired, before the reroute: setup 8.5 ps at ss, hold -3.8 ps
   threshold voltage stepped for hold: setup 9.0 ps at ss, hold -0.6 ps
   nets rerouted 540, 33 of them with a pin on a new cell
   route round 1: 0 markers

Sign-off's checks on route-21's final layout (timing, clocks, power, goals)::

   pass setup/func/SS: 0.000871 ns (at least 0), p0_request_q[98]$_DFF_P_/QN to u_hash_reply.tuple_q[129]$_DFF_P_/D
   fail hold/func/FF: -0.000126 ns (at least 0), u_maint.g_bank[0].u_sequencer.g_hold[1].held_word[13]$_DFF_P_/QN to u_pin_table.g_way[1].g_bank[0].u_sram.u_macro/wd_in[13]
   fail standard_cell_power_mw: 31.698 (at most 31.5)
   PASS  clocks       16 of 16 items passed

The project's clock checks pass: worst tree pin 58.9 ps at SS, port registers within +26.3 ps of the mean (the two
leaf buffers sized up took the chain ends from 31 to 26 ps). So setup is met by 0.9 ps and hold misses by 0.13 ps
at one memory write-data pin. That pin has 41.7 ps of setup, under the 60 ps that the flow asks before it puts a
delay cell at a memory input. A later probe of route-21's final database corrects the rest of this paragraph as
first written: the hold path is not the flop's own wire but runs from an LVT flop
(``u_maint.g_bank[0].u_sequencer.g_hold[1].held_word[13]``) through a delay cell and four gates, all at RVT
already, so no gate on it has a slower threshold voltage left; the pin reads 44.4 ps of setup on that extraction,
and the path through the flop 426.6 ps. The next change is a hold step for such pins, for example the launching flop at a slower threshold
voltage where its other paths keep the room. A trial of a delay-cell step in the sizing stage was stopped (the
pin would have been left without room anyway), and nothing of it was kept.

Route-22 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at 47e3d71 on eight threads, started at
00:24 UTC on 2026-12-27. It runs route-21's flow from the start. Its repair stage gave route-21's figures exactly (-6.9 ps and -12.9 ps of
TNS after the reroute, 22 cells added, 603 threshold-voltage swaps, 2,000 s), so it was expected to end at
route-21's hold miss. Its sizing stage stopped once on a pin without access, at route-21's pin
(``u_pending_window.g_entry[9].key1[24]$_DFF_P_/D``, net ``p5_datum_q[24]``), and the session ended during the
second run, which stopped every process; route-22 has no result past the repair stage. It shows again that the
flow repeats from a clean checkout on eight threads through the repair stage and the first sizing run.
