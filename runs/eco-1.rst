eco-1: the ECO on route-5 and route-6
=====================================

The ECO script (flow/eco.tcl) had been tried only on a copy of route-2, where it added 24 cells, moved none and routed
clean. On the new bases it ran through ``make eco-views`` five times on route-5's final database and three times on
route-6's: once as the release run's own ECO step, which still had the first script and stopped on the scan chains
like attempt 1, and twice by hand in the release checkout (attempts 6 and 7). None of the runs reached a routed ECO
layout.

.. list-table::
   :header-rows: 1

   * - base, attempt
     - change
     - result
   * - route-5, 1
     - none
     - ``base scan chains are 428 to 493 flops long``: a placement buffer of way 1 fed the hit logic and the next flop's
       SI, and the patch moved it behind the new hit gate
   * - route-5, 2
     - SI pins behind such a buffer stay on the match register
     - 30 cells added, 0 moved; the detailed route fell to 7 markers in five iterations and rose to 373 by the 64th,
       on the engine-select nets beside the control gates
   * - route-5, 3
     - two free sites on each side of every new cell
     - the same pattern, 12 markers after ten iterations and 67 at the end (stopped)
   * - route-5, 4
     - only the nets that lost their wires keep guides (the base guides of nets near the patch were kept before)
     - 13 markers after six iterations (stopped)
   * - route-5, 5
     - control gates moved to the nearest 5 um bin filled to at most 50%
     - 14 markers after six iterations (stopped)
   * - route-6, 6
     - detailed route in rounds of eight iterations, the nets under markers routed again after each round
     - 29 cells added, 0 moved; 14 markers after rounds 1, 2 and 3 (stopped)
   * - route-6, 7
     - the way gates go to open spots as well, three free sites beside every new cell
     - 26 cells added, 0 moved; 12 markers after the first round (stopped), at the control flop and in the channel of
       ways 2 and 3

The markers of the sixth attempt are M2 shorts and end-of-line keep-outs at the new cells, for example::

   violation type: Short
       srcs: net:net10081 inst:u_maint.match_direction_q$_SDFFE_PP0P_
       bbox = (52.1770, 52.5600) - (52.7450, 52.5780) on Layer M2
   violation type: Short
       srcs: net:_007829_ net:bank_read_data\[432\]
       bbox = (49.0060, 69.8400) - (49.2350, 69.8580) on Layer M2

The scan flops and several gates of the kit have pins and obstructions on M2, the layer that the base's routing
already fills over those sites. Routing the base nets under the markers again did not clear them, which points to pin
access: a new cell placed right against a base cell's pin leaves that pin no M2 access that misses the new cell's
shapes. The next attempt therefore cleared the wires around each new cell before the route.

Routing the nets around the patch
---------------------------------

.. list-table::
   :header-rows: 1

   * - base, attempt
     - change
     - result
   * - route-6, 8
     - every net with a wire within 2 um of a new cell loses it too (1,393 nets, 66 of them changed by the patch)
     - 0 markers after the first round, but the finishing stage stopped: ``1295 signal nets have no routed wire``
   * - route-6, 9
     - the global router routes the whole block and only the nets without wires keep its guides
     - 1,393 nets routed again, 0 markers after four iterations; setup -80.9 ps and TNS -26.1 ns after extraction,
       hold -1.5 ps at FF

Attempt 8 showed what had gone wrong in attempts 6 and 7 as well. The incremental global router takes up only the
nets whose connections change, so the base nets that had lost their wires got no guides, and the detailed router
left them unrouted. Attempt 9 runs the global router on the whole block instead (about two minutes) and clears the
guides of every net that still has wires, so only the cleared nets are routed in detail. The same routine now also
serves the repair stage of the base (flow/reroute.tcl).

Timing of the routed patch
--------------------------

With every net routed, the patch is 80.9 ps short at SS. The worst path starts at way 0's ``lookup_orientation``
register, runs through the new XOR and AO21 into the table hit, and ends at the key registers of the refresh queue.
The way channel's registers are clocked 81 ps later than the refresh queue (374 against 293 ps of insertion), and the
base path had 46 ps to spare, so the two new gates (81 ps with the load of the XOR on the register) do not fit. The
flow's estimate had shown -24.4 ps before, because the unrouted nets of attempt 8 counted as ideal wires. Hold is
1.5 ps short at a scan input and under 2 ps at eight SRAM write-data pins, beside the rerouted nets.

The ECO's timing stage (flow/eco_timing.tcl) now works on the routed, extracted patch:

.. list-table::
   :header-rows: 1

   * - step, trial on attempt 9's database
     - result
   * - SLVT twins for the cells of the worst path, path by path (the first trial picked the worst path of the
       first path group, which met timing, and swapped nothing)
     - 32 cells, touched paths from -80.9 to -31.4 ps
   * - the next larger drive for each cell of the worst path, at most two steps, kept only where the path gets
       faster, first without a room check
     - 29 cells, +2.3 ps in the estimate; two steps without the speed check had given -37.5 ps
   * - delay cells at the hold endpoints, legalized and routed with the sized cells (2 um around each)
     - 9 cells; after extraction -162.5 ps at a memory write-data pin, whose delay cell had been put at the
       memory's origin and drove 15 fF, and way 1's match register 20.6 ps short, after 3,620 nets were routed again
   * - sizes only where the larger cell fits in its own row (0 base cells moved), delay cells at the pin, only the
       nets within 0.5 um routed again
     - 24 cells sized, 9 delay cells, 1,252 nets; four M4 end-of-line markers in the refresh queue, where sized cells
       abutted their neighbours, stayed through three rounds at 2 um around them and two at 2 and 4 um
   * - sizes only with the flow's free site beside the cell
     - 15 cells sized, -11.0 ps in the estimate, 979 nets; four M4 end-of-line markers at another spot of the band
       after the first round
   * - the first pass of the route with the base's 64 iterations instead of 8
     - 63 markers after it (stopped); taken back

So on route-6 the patch itself now places and routes clean within the limits (26 cells added, 0 moved), but the
timing stage still misses setup by about 11 ps in its estimate and the route of its sized and delay cells leaves
four markers, so the ECO revision has no finished layout yet. The next steps are to move the new hit gates
from the way channels' late clock to a point where the table hit has more room, or to take the orientation from
a register on the band's earlier clock, and to give the sized cells of the band the routing room of the new ones.
In the release run (route-7) the ECO placed the patch with 26 cells added and 0 moved. Its first run left 3 markers
after the first round of the route and stopped on a pin without access (DRT-1231) in the second. Run again with that
pin's net listed, it left the same three M2 end-of-line markers through three rounds (188, 511 and 900 nets routed again)::

   violation type: Lef58EolKeepOut
       srcs: net:_043987_ net:net11175
       bbox = (87.7640, 37.0260) - (87.7900, 37.0440) on Layer M2

So route-7 has no ECO layout either, and every ECO check that needs the layout stays open in signoff/pending.


Timing stage on route-6's routed patch, second series
-----------------------------------------------------

The worst path of the last trial above started at way 0's ``lookup_orientation`` register, whose SDFHx1 drove 8.4 fF
(the hit select's XOR, the new XOR and their wire) with 93.9 ps of slew and 100.6 ps of delay at SS. The sizing loop
had stopped at the launching flop. Three changes followed, each tried on attempt 9's routed and extracted database
(the stage alone, then the finishing stage and an own timing run on its extracted parasitics):

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - the sizing loop also takes the launching scan flop (SDFHx1 to SDFHx2, footprint checked in place) and keeps
       a size only where the worst hold slack holds (flow/sizing.tcl, shared with the base's sizing stage)
     - 17 cells sized, +2.1 ps in the estimate (from -11.0 ps)
   * - only nets with wire on M1 to M3 within 0.5 um of the sized and delay cells are routed again
     - 748 nets instead of 1,087; 0 markers after the first round (the four M4 markers of the trial before had been
       between two long window-key nets passing above)
   * - extracted after the finishing stage
     - setup -26.1 ps at SS, at five memory write-data pins with HB1xp67 delay cells (63 to 79 ps lost where the
       estimate had left 44 to 55 ps), hold +2.1 ps at FF
   * - delay cells are BUFx2 instead of HB1xp67
     - routed clean in one round (753 nets); extracted: setup -6.3 ps at ``p6_datum_q[0]`` and -4.4 ps at one memory
       write-data pin (TNS -11.5 ps, 3 endpoints), hold +2.9 ps at FF

So on route-6 the patch and its timing stage now route clean, and the extracted result misses setup by 6.3 ps on
three endpoints. The datum bit 0 path is the configuration read of the new register through the patch's OR, and the
memory write-data pins are base paths that lost their margin to the reroute and the delay cells of this stage.

The ECO on route-7 with the new routing of the patch
----------------------------------------------------

The patch's own route now also takes only the nets with wire on M1 to M3 within 2 um of a new cell (flow/eco.tcl).
Run by hand on route-7's final database at three and four threads (the stage alone, then the timing stage, the finishing stage and an own
timing run on its extracted parasitics), the first run stopped on a pin without access (DRT-1231) and the second,
with that net listed, gave:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - patch
     - 26 cells added, 0 moved; 1,195 nets routed again, 0 markers after the first round (three M2 end-of-line
       markers through three rounds before)
   * - routed, extracted
     - setup -75.4 ps, hold +8.6 ps on the touched paths
   * - timing stage: 32 SLVT twins, 18 cells sized in place (way 0's XOR and the P5 address register among them),
       no delay cells, 644 nets routed again
     - +3.9 ps in the estimate, 0 markers after the first round
   * - extracted after the finishing stage
     - setup +1.3 ps at SS (``u_maint.g_bank[1].u_refresh_queue.g_slot[0].key[33]``), TNS 0, hold +3.6 ps at FF

So the ECO closes on route-7 in the flow's own extraction. It was not run through ``make signoff`` or sign-off,
because the release run of this commit (route-8) starts from a new base, and its time went to the base's repair
stage (runs/route-8.rst).

The ECO on route-8 through make
-------------------------------

``make eco-views`` was run on route-8's final database (commit 21c970f, four threads). The patch stage took 1,210 s
and routed clean in its first round. The timing stage did not finish::

   patched: setup -82.2 ps, hold -33.3 ps on the touched paths
   cells added 28, moved 0
   routed, extracted: setup -86.0 ps, hold 2.1 ps on the paths through 68 touched nets
   swapped: setup -43.9 ps, hold 2.1 ps on the touched paths
   22 cells sized up: place1665, _082915_, ...
   sized: setup -7.6 ps on the touched paths, worst -7.6 ps
   nets rerouted 654, 58 of them with a pin on a new cell
   route round 1: 4 markers
   ...
   route round 5: 8 markers
   router violations left 8

The worst path after the patch's route starts at the copy flop ``u_pin_table.match_direction_q``, runs through its
inverter, way 0's new hit gate and the hit select, and ends at a key register of bank 0's refresh queue. The copy
flop's clock leaf (``clknet_leaf_27_core_clk_regs``, the only ungated register leaf within 25 um) arrives at 374.7 ps
at SS and the refresh queue's gated leaf at 305.4 ps, so the path starts 69 ps behind. The ungated leaves nearer the
mean arrival (336 to 340 ps) stand 27 um or more away. Sizing left 7.6 ps.

The four markers are M4 end-of-line keep-outs at (69.08, 134.55) um between two long base nets of the refresh queue's
key compare (``_002613_`` and ``_050214_``), in the dense field of XNOR2x2 cells beside that queue's slot gate. No
new or sized cell stands within 2 um across or 1 um up or down of them; the nets were taken up because some of their M1 to M3 wire passed within
0.5 um of a sized cell. Every round took them up again with more nets around them (271, 694, 1,190 and 2,950), and
the fourth round left 8. So the ECO on route-8 has no layout. A base cell may not move in the ECO, so the repair
stage's step that moves a cell beside a stubborn marker cannot be used here.

On route-8b (runs/route-9.rst), ``make signoff`` with the ECO's steps on ten threads gave the same patch (28 cells
added, 0 moved, routed clean), the same timing figures (-86.0 ps after the patch's route, -7.6 ps after sizing) and,
after the timing stage's reroute of 626 nets, the same four M4 markers between ``_002613_`` and ``_050214_`` at
(69.08, 134.55) um. The run was stopped in its second round, since route-8 had shown the rounds do not clear them.

Markers and timing on route-8b, eco-5
-------------------------------------

The four markers of eco-3 and eco-4 came back at the same place with a third patch (below), so we looked at how the
two nets got taken up. They had not been: a probe of the timing stage's unroute step on that patch showed that
neither ``_002613_`` nor ``_050214_`` has a pin on a changed cell or a wire within 0.5 um of one. The detailed router
itself rips them up in its repair iterations, and the stage's first route stopped after eight iterations with the
four markers left; each later round then started again from about two thousand violations. The timing stage now
routes with the route stage's iteration count (64), as the base's repair stage does.

For the timing, the worst path after sizing in eco-4 ran from way 0's direction register through its XOR into the
hit gate (-7.6 ps), and the copy flop's path into the same gate was at -3.5 ps, while ways 2 and 3 kept 60 ps. We
compared placements in the patch stage's placement estimate (way 0's hit gate inputs before the timing stage):

.. list-table::
   :header-rows: 1

   * - placement
     - copy input (ps)
     - direction input (ps)
   * - XOR at the hit gate, copy between the four gates (eco-4)
     - -63.7
     - -82.2
   * - XOR at the hit gate, copy beside way 0's gate (the patch's worst touched path, eco-5)
     -
     - -82.6
   * - XOR beside the two registers, copy beside way 0's gate
     - -41.8
     - -99.2
   * - XOR halfway, copy beside way 0's gate
     - -41.8
     - -82.9
   * - XOR beside the registers with a BUFx4f or BUFx6f after it
     - -41.8
     - -101.5, -98.9
   * - XOR2x2 at the gate, halfway or beside the registers
     - -41.9
     - -88.6, -87.5, -98.7

The copy now stands beside the hit gate of the way with the least slack from its match register, and the XOR stays
at the gate. The timing stage also alternates SLVT swaps and sizing until a pass changes nothing, since in eco-4 the
path that sizing left worst still had two LVT buffers of the refresh queue's key path.

Eco-5 ran these scripts (commit 18412e1) on route-8b's final database by hand, at four threads. The patch stage stopped
twice on pins without access (DRT-1231, on ``_001481_`` and on ``p8_read_value[3]``), as make's retry would have, and
routed clean on the third start (28 cells added, 0 moved, 1,125 nets routed again). The timing stage::

   routed, extracted: setup -89.4 ps, hold 1.3 ps on the paths through 68 touched nets
   pass 1: 22 cells took SLVT ... swapped: setup -49.0 ps
   pass 1: 20 cells sized up ...   sized: setup -9.0 ps
   pass 2: 19 cells took SLVT ... swapped: setup -3.6 ps
   pass 2: 0 cells sized up
   nets rerouted 656, 54 of them with a pin on a new cell
   route round 1: 0 markers
   4 delay cells added for hold

So the markers are gone. The finishing stage's extraction then read setup -9.8 ps at SS (TNS -0.31 ns), all at key
registers of both banks' refresh queues, and hold +2.1 ps at FF: the reroute of 656 nets cost 6 ps on paths that
the stage had left at -3.6 ps.

The ECO on route-11b through make, eco-6 and eco-7
--------------------------------------------------

Eco-6 is ``make signoff`` with the ECO's steps (``eco-views eco-checks eco-flow-checks eco-signoff-run``, with
``SIGNOFF_FLAGS=--record``) on route-11b's final database, on eight threads, with the patch stage of 7a2076f, which
also gives its own detailed route the route stage's iteration count. On route-11 the patch stage had stopped after
eight iterations with two markers (an M2 short between ``_007814_`` and ``net2892``) and was still at two after its
second round when it was stopped. Route-11's tree gives the match registers more room than route-8b's (48.2 and 44.1
ps from ways 0 and 1 before the patch, against 25.8 and 35.1), so the copy went beside way 1's gate. The stages::

   cells added 29, moved 0
   nets rerouted 1166, 69 of them with a pin on a new cell
   route round 1: 0 markers
   routed, extracted: setup -74.6 ps, hold 9.8 ps on the paths through 69 touched nets
   pass 1: 53 cells took SLVT ... swapped: setup -18.2 ps
   pass 1: 12 cells sized up ...  sized: setup 4.9 ps on the touched paths, worst 4.9 ps
   3 delay cells added for hold
   nets rerouted 462, 38 of them with a pin on a new cell
   route round 1: 0 markers

After the finishing stage's extraction setup reads -3.2 ps at SS (TNS -22.8 ps, all at key registers of bank 0's
refresh queue) and hold +0.5 ps at FF. Every project check passes on the ECO layout (clock tree, port register skew,
scan flush of all 17 chains, whose two new flops keep them within one flop, reset simulation, SLVT share 13.7% of
72,234 cells, utilization, floorplan and scan targets). ``signoff run`` on it failed on ir, because the ECO
configuration still listed the feed points of the power grid before its redesign, and was open on slack. With the
base's 36 points per rail the ir check passes (``--only ir``), and the whole run was repeated with
``--record``::

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.003224 ns (at least 0), u_pin_table.g_way[1].u_match.lookup_orientation$_DFF_P_/QN
         to u_maint.g_bank[0].u_refresh_queue.g_slot[0].key[37]$_DFFE_PP_/D; 22 of 16956 endpoints
   SIGNOFF OPEN adamite_fld_eco (not signed off): 28 passed; open: slack

Equivalence, the rtl comparison, the patched bench, mutants and coverage, the frozen items (ports, pins, outline,
clock tree and placement unchanged), IR (1.78% VDD, 1.74% VSS, estimates), DRC, LVS and the goals (32 cells added,
0 moved) pass, and hold is +0.47 ps at FF. runs/signoff.csv holds these figures with route-11b's.

Eco-7 (commit ce61490, on a copy of route-11b, seven threads) raised the timing stage's target to +10 ps to leave room
for the reroute, and worked hold misses off by slower threshold voltage before any delay cell. The stage reached +11.2
ps in its estimate with 21 cells sized, added 2 delay cells, routed 756 nets again and ended clean, but the finishing
stage's extraction read -4.7 ps (TNS -82.5 ps). The more cells the stage sizes, the more nets its reroute takes up
and the more it loses (8.1 ps in eco-6, 15.9 ps in eco-7), so a larger target does not close the ECO. Eco-7 was
stopped after its finishing stage, and its change was taken back, so the ECO scripts are eco-6's again. The loss
comes from the nets that the reroute takes up around the sized cells (every net with M1 to M3 wire within 0.5 um of
one), which change base paths that the stage never timed.

Eco-8 (9d1176c with one change, on a copy of route-11b, seven threads, by hand) took up only the nets with a pin on
a changed cell or with M1 to M3 wire over its box (a clearance of 0 instead of 0.5 um). The patch and the timing
stage were eco-6's (+4.9 ps before the reroute, 3 delay cells). The reroute took 125 nets instead of 462 and ended
clean in its first route, and the finishing stage's extraction read::

   u_pin_table.g_way[1].g_bank[1].u_sram.u_macro/wd_in[1] (fakeram_256x64) 1121.10 1127.10   -6.00 (VIOLATED)
   p6_datum_q[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1168.62 1163.71    4.92 (MET)
   u_maint.g_bank[0].u_refresh_queue.g_slot[0].key[37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1134.41 1127.92    6.49 (MET)

So the refresh queue keys met with +6.5 ps, and one endpoint missed: a memory write-data pin that the stage had
given a delay cell for 1.4 ps of hold with 44.1 ps of setup room in its estimate, and that the routed cell took to
-6.0 ps. Hold read +1.0 ps at FF. Eco-8 ran too late in the session for views and sign-off, and its change is not
in the flow. The next ECO run takes up nets at a clearance of 0 and works hold misses off by slower threshold
voltage before any delay cell, as eco-7 did, so that no delay cell lands on a memory input with so little room.

Eco-9 (bdf89d3, on eco-8's routed patch, six threads) is the timing stage with both changes: the reroute takes up
only the nets on a changed cell or with M1 to M3 wire over its box, and hold misses are worked off by slower
threshold voltage first. A delay cell now needs 60 ps of setup room in the estimate, since eco-8's cell at way 1's
bank 1 write-data pin lost 50 ps once routed. The timing stage and the finishing stage ran by hand from the patch's
database, and views, project checks and ``signoff run`` through make in the same folder::

   sized: setup 4.9 ps on the touched paths, worst 4.9 ps
   hold: 4 endpoints under 2 ps at ff, 2 threshold-voltage steps: _066014_, place3910
   p5_key_reply_q[49]$_DFF_P_/SI: hold 1.1 ps, setup 643.3 ps, eco_hold_13750 added
   u_pin_table.g_way[1].g_bank[1].u_sram.u_macro/wd_in[1]: hold 1.4 ps, setup 44.1 ps leaves no room for a delay cell
   nets rerouted 113, 34 of them with a pin on a new cell
   route round 1: 0 markers

The reroute cost nothing this time: the finishing stage's extraction read +4.9 ps at SS, the same as the estimate,
with the refresh queue keys at +6.4 ps, and +1.4 ps of hold at FF. Every project check passes on the ECO layout, and
sign-off passes::

   PASS  slack        42 of 42 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS adamite_fld_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup is +4.9 ps at SS (``p5_config_address_q[1]`` to ``p6_datum_q[0]``), hold +1.4 ps at FF (bank 1's sequencer
into way 1's write-data pin 1, the pin left without a delay cell), 30 cells added and 0 moved, IR 1.78% VDD and
1.74% VSS (estimates). Eco-9 is not one clean run: its patch stage is eco-8's, at 9d1176c, whose patch script is
the same as bdf89d3's.

The cancel mutant of the ECO draw
---------------------------------

``signoff run signoff/adamite_fld_eco.toml --only mutants`` on the ECO sources of 0d9adc2 (patched as ``make
eco-src`` does, one core, 440 s) passes with two survivors. The first is the returned-counter read enable that
survives in every draw. The second is a term of the bank sequencer's ``cancel``::

   PASS  mutants      2 of 2 items passed, 440 s
         note: survivor 105 (control): .../rtl/fld_bank_sequencer.sv:139: 'state_q == STATE_WRITE' stuck at 1, in the logic of u_maint.g_bank[1].u_sequencer.cancel

With the term stuck at 1, ``cancel`` is raised by a configuration write to the set in every state, where before it
was raised only in the choose and write states. Only ``write_fire``, which also needs the write state, and the choose
and write arms of the state register read it, so the mutant should change nothing. Signoff calls a mutant a survivor
when its own proof is still undecided after about a minute, so we proved it separately.

``make eco-cancel-equiv`` runs eco/cancel_equiv.tcl in Yosys on the patched sources. The script copies the sequencer
with the term replaced by a constant and reads both copies, with the kit's clock gate modelled as the AND of the clock
and its enables. It pairs every named signal of the two copies except ``cancel`` itself (ports, registers, gated
clocks and internal nets) and proves the pairs with ``equiv_simple -seq 2`` and ``equiv_induct -seq 2``. Any pair
left unproven fails the script in ``equiv_status -assert``. The proof is made on the module with free inputs, so it
covers the sequencers of both banks. Stuck at 1, every pair is proven (1.6 s)::

   mutated:  assign cancel = cancel_valid && cancel_address == address_q && (state_q == STATE_CHOOSE || 1'b1);
   Proved 1784 previously unproven $equiv cells.
   Found 1784 $equiv cells in equiv:
     Of those cells 1784 are proven and 0 are unproven.
     Equivalence successfully proven!

``make eco-cancel-equiv CANCEL_STUCK=0`` sticks the same term at 0 instead, so that a configuration write no longer
cancels an operation that waits in its write state. That changes the sequencer, and the run fails as it must::

   mutated:  assign cancel = cancel_valid && cancel_address == address_q && (state_q == STATE_CHOOSE || 1'b0);
     Of those cells 1782 are proven and 2 are unproven.
     Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$2158: \state_q_gold [1] \state_q_gate [1]
     Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$1957: \write_fire_gold \write_fire_gate
   ERROR: Found 2 unproven $equiv cells in 'equiv_status -assert'.

The script also stops when the term does not occur exactly once in the ``cancel`` assignment, which was tried on an
edited copy of the source. The proof is of the sequencer's RTL alone. No bench run can catch this mutant, because it
changes nothing at the ports.
