route-2: one choose gate per way, routed and signed off in full
===============================================================

The RTL of commit 49c64ef (one choose gate per way channel in each sequencer) went through the whole flow with
``make flow-final`` on eight threads, with the fixes of route-1 in place, and then through ``signoff run`` in full
(``--record``, which wrote runs/signoff.csv). Stage times: synthesis 108 s, global placement 529 s, tree 389 s,
global route with repair 1,682 s, detailed route about 20 minutes to 0 violations, finishing 257 s.

The gate per way took the core_clk skew at SS from 131 to 62 ps after the tree (cts-1b against this run), and the
setup repair after the tree then reached -17.6 ps instead of -81.3 ps. Global-route repair buffered 2,748 nets longer
than 50 um with 3,478 buffers and left -4.3 ps. Extraction then costs about 64 ps::

   u_hash_reply.tuple_q[124]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1141.27 1209.26  -67.98 (VIOLATED)
   u_hash_reply.tuple_q[159]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1141.05 1208.11  -67.06 (VIOLATED)

The worst paths now run from the request port registers through the reply unit's endpoint compare (P1), which the
earlier stages did not show among the worst. A timing run of the final layout by port (``report_checks -from
[all_inputs]`` and ``-to [all_outputs]``, SS and FF) shows the west request inputs short as well, -50.2 ps into
``p0_request_q[241]``, while the results keep +91.1 ps and the credit inputs +349.2 ps.

Sign-off: ``SIGNOFF FAIL`` with 23 checks passed, failed rtl, ir, slack, clocks and electrical. Each miss is a row of
signoff/pending with its figure:

.. list-table::
   :header-rows: 1

   * - check
     - route-1
     - route-2
   * - setup at SS, func
     - -123.7 ps, 1,116 endpoints
     - -68.0 ps, 371 endpoints, -6.66 ns
   * - hold, every mode and corner
     - -133.7 ps (shift), -32.5 ps (func FF)
     - met, +0.6 ps at FF
   * - slew over 320 ps
     - 389 pins, worst 481 ps
     - 14 pins, worst 327 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 49.4 ps
     - 60.5 ps on 3 pins
   * - port register skew (limit 41.65 ps)
     - 101 ps
     - 34.3 ps
   * - IR drop VDD, VSS
     - 4.48%, 6.57%
     - 4.48%, 6.58%
   * - crossings, structure
     - failed
     - passed
   * - rtl
     - 565 registers differ
     - 693 registers, 561 macro inputs differ
   * - placed cells (sign-off's count)
     - 73,009
     - 75,339
   * - power at TT
     - 119.9 mW
     - 121.2 mW (86.5 mW in the macros, an estimate from their typical views)
   * - wire length, vias
     - 803,400 um, 961,309
     - 756,885 um, 953,107

The rtl check pairs each register of the netlist with the RTL's. Synthesis re-encodes each sequencer's operation kind
(``kind_q``) as one-hot, which leaves ``kind_q[2]`` without a partner. Bank 0's refresh queue count and a few of
the original hash unit's tuple bits are unpaired too, for a reason not traced yet. The states behind unpaired
registers are not proved. ``synth -nofsm`` keeps the RTL encoding; that change was started as a further run but is
not part of this record.

The project's own checks on this layout passed: the scan flush of all 17 chains (16 core chains of 492 to 493 flops and
the fab_clk chain of 153), the four-state reset simulation, the clock-tree check in both modes, the SLVT share (11.3%
of 75,339 cells), the outline (1.306) and the floorplan and scan targets. On the final database the utilization
script counts the fillers, so its "placed" figure (96.9%) is not the cell utilization, which sign-off gives as 61.4%.
The hand-off views (LEF, Liberty at SS and FF each in its own session, SDC, SPEF) were written. Not run: the ECO, and
``make signoff`` from a clean checkout (the stages ran one by one through make).
