Route-12: release 1.0, one clean run of both revisions
======================================================

Route-12 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder, on eight
threads. It was started at commit 3f9646c, and the clone was moved forward to bdf89d3 during the global route and to
054a3a8 during the repair stage. Those two commits change the ECO timing stage, a run record and signoff/pending
only, none of which a base stage reads. After the run, every base stage's stamp of hashed inputs was checked against the
checkout at 054a3a8 (``md5sum -c`` on each ``.inputs`` file), and all thirteen matched, so the run is the same as one
started at 054a3a8.

Stage times: synthesis 114 s, global placement 452 s, clock tree 277 s, global route 910 s, detailed route 1,522 s,
repair 932 s, sizing 582 s, finishing 219 s, views 176 s.

Base revision
-------------

Every stage up to the repair stage gave route-11's figures (tree, -45.4 ps before the repair, 856 threshold-voltage
swaps kept, 323 nets routed again, 0 markers), and the sizing stage gave route-11b's: the same three port registers
got a clock buffer, two threshold-voltage steps took care of hold, 65 nets were routed again and the route ended
clean in its first round::

   port register u_maint.g_bank[1].u_sequencer.g_hold[1].held_word[49]$_DFF_P_/CLK -30.9 ps at ss ahead of the mean: port_clock_delay_13743 in front of its clock pin
   threshold voltage stepped for hold: setup 7.9 ps at ss, hold 0.8 ps
   route round 1: 0 markers

Every project check passed (clock tree in both modes with the worst tree pin at 52.6 ps at SS and 50.5 ps at FF,
port register skew at -24.9 ps at worst, scan flush of all 17 chains, four-state reset simulation, SLVT share 13.6% of
72,202 cells, utilization, floorplan and scan targets, constraints, macros and supplies), and sign-off passed::

   setup/func/SS 0.007874 ns (at least 0), p0_request_q[248]$_DFF_P_/QN to u_hash_reply.tuple_q[69]$_DFF_P_/D
   hold/func/FF 0.00083 ns (at least 0), u_maint.g_bank[1].u_sequencer.pair_signature_q[11]$_DFF_P_/QN to p5_key_reply_q[49]$_DFF_P_/SI
   drop/VDD 1.7836 % (at most 3), 12.5 mV at u_work_counters.u_returned.u_macro (91.596, 16.08)
   SIGNOFF PASS adamite_fld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that ``--record`` wrote for the base are the ones route-11b had written, so runs/signoff.csv did not
change for it.

ECO revision
------------

The ECO steps ran on the base's final database with the timing stage of bdf89d3 (stage times: patch 739 s, timing
551 s, finishing 217 s). They repeated eco-9: the patch added 29 cells and moved none, its route ended clean in the
first round, and the timing stage reached +4.9 ps, stepped two cells to a slower threshold voltage for hold, added one
delay cell and routed 113 nets again, clean in the first round::

   hold: 4 endpoints under 2 ps at ff, 2 threshold-voltage steps: _066014_, place3910
   u_pin_table.g_way[1].g_bank[1].u_sram.u_macro/wd_in[1]: hold 1.4 ps, setup 44.1 ps leaves no room for a delay cell
   nets rerouted 113, 34 of them with a pin on a new cell
   1 delay cells added for hold; the finishing stage extracts the result

Every project check passed on the ECO layout (worst tree pin 52.6 ps at SS, port register skew -24.7 ps at worst,
scan flush of all 17 chains, reset simulation, SLVT share 13.7% of 72,232 cells, utilization, floorplan and scan
targets), and sign-off passed::

   setup/func/SS 0.004916 ns (at least 0), p5_config_address_q[1]$_DFF_P_/QN to p6_datum_q[0]$_SDFF_PP0_/D
   hold/func/FF 0.001364 ns (at least 0), u_maint.g_bank[1].u_sequencer.g_hold[1].held_kept_modify$_DFF_P_/QN to u_pin_table.g_way[1].g_bank[1].u_sram.u_macro/wd_in[1]
   cells_added 30 (at most 80)
   cells_moved 0 (at most 150)
   SIGNOFF PASS adamite_fld_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - figure
     - eco-6 (on route-11b)
     - route-12 ECO
   * - setup WNS at SS, hold WNS at FF (sign-off, ps)
     - -3.2, +0.5
     - +4.9, +1.4
   * - timing stage: estimate before its reroute (ps), nets routed again
     - +4.9, 462
     - +4.9, 113
   * - cells added (delay cells among them), moved
     - 32 (3), 0
     - 30 (1), 0
   * - ``signoff run``
     - ``SIGNOFF OPEN`` on slack
     - ``SIGNOFF PASS``

runs/signoff.csv is recorded from this run; only the ECO's slack, power, cell area and wire length moved. The layout
picture drawn from route-12 is the same as route-11b's.

Not covered by this run: a rerun of ``make signoff`` is not proved to repeat these figures. Route-12 repeated
route-11, and a later rebuild to the final stage from 0d9adc2 repeated route-12 (runs/breakdown-1.rst), but route-9's
global route once departed from route-8's on the same inputs for a cause the records cannot show (runs/route-9.rst). The memories' timing and power rest on typical-only views, so slack, power and IR
drop are estimates.
