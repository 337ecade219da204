breakdown-1: delay cells, clock tree, data buffers and power of release 1.0
===========================================================================

Release 1.1 is to take area and power out of the released block at their causes, so before any change we measured
where they go in release 1.0. The database is route-12's final database rebuilt on this machine from commit 0d9adc2
(``make flow-final`` on eight threads). The rebuild repeats route-12: the finishing stage reports +7.9 ps of setup at
SS and +0.8 ps of hold at FF, and the clock tree below has route-12's mean insertion, skew and worst tree pin to the
tenth of a picosecond. ``flow/breakdown.tcl`` reads a copy of that database with the functional SDC and the SPEFs of
the finishing stage (SS at SS and TT, FF at FF) and prints every table below. ``make flow-breakdown`` first runs the
workload on the final netlist for the activity and then the script. We ran the same commands by hand, as
``make -n`` lists them, in a folder of our own on at most three threads.

Hold delay cells
----------------

All 3,224 delay cells are HB4xp67. A delay cell is counted with the endpoints that its output reaches, through
further delay cells, and for 1,271 loads through other logic (the input buffers of the request pins among them) to the
registers behind it. An endpoint is a memory input, a scan input (SI) or a functional register input (D, or the
enable of a clock gate). For every endpoint we read its worst hold path at FF and at SS, added up the delay of the
delay cells on that path and took it off the slack. The result is the slack that the endpoint would have without its
delay cells, so its negative part is the hold that the cells buy. It ignores the small change of load on the driver
when a cell goes. The skew is the capture clock's network delay minus the launch clock's on the same path, with the
OCV derates, and the check is the library's hold time (the memories' 50 ps). The 8 ps hold uncertainty comes on top.

.. list-table::
   :header-rows: 1

   * - class
     - delay cells (only this class)
     - endpoints
     - corner
     - worst slack (ps)
     - cells on the path, mean / max (ps)
     - slack without cells, mean / worst (ps)
     - endpoints short without cells
     - skew, mean / max (ps)
   * - memory inputs
     - 361
     - 549
     - FF
     - +1.4
     - 11.4 / 101.9
     - +18.1 / -45.9
     - 120
     - 40.9 / 69.1
   * -
     -
     -
     - SS
     - +43.8
     - 21.0 / 201.9
     - +99.0 / -20.4
     - 6
     - 63.9 / 108.3
   * - scan inputs
     - 1,958
     - 2,148
     - FF
     - +8.8
     - 50.6 / 96.9
     - +1.8 / -44.2
     - 701
     - 36.1 / 69.2
   * -
     -
     -
     - SS
     - +41.7
     - 94.3 / 203.8
     - +34.1 / -50.5
     - 122
     - 56.1 / 107.8
   * - functional inputs
     - 562
     - 2,435
     - FF
     - +6.9
     - 18.0 / 90.0
     - +48.6 / -36.9
     - 481
     - 34.4 / 58.4
   * -
     -
     -
     - SS
     - +35.0
     - 33.4 / 187.2
     - +115.9 / -35.4
     - 466
     - 51.4 / 84.1

The other 343 cells serve more than one class (memory and scan 117, functional and scan 125, functional and memory
76, all three 25), so 2,225 of the 3,224 cells serve scan inputs. Scan inputs take most of the cells because the
chains are stitched by placement alone, west to east in strips, before the tree exists. A hop from a register on one
clock leaf, or behind one gate, to a register on another picks up their skew, 36 ps on average at FF and up to 69 ps,
against a direct QN to SI connection with almost no delay. 701 SI pins would fail at FF without their cells.

The memories are clocked late against the registers that feed them: 41 ps on average at FF and 64 ps at SS, up to
108 ps at SS on way 1. With the 50 ps check and 8 ps uncertainty that leaves 120 inputs short at FF without their
cells. The worst memories, which set the clock offset that release 1.1 plans, are these (slack without cells, and the
mean skew):

.. list-table::
   :header-rows: 1

   * - memory
     - inputs with cells
     - FF worst / skew (ps)
     - SS worst / skew (ps)
   * - ``u_pin_table.g_way[1].g_bank[0]``
     - 66
     - -45.9 / 50.3
     - -20.4 / 79.3
   * - ``u_pin_table.g_way[1].g_bank[1]``
     - 70
     - -45.7 / 59.4
     - -17.2 / 81.5
   * - ``u_pin_table.g_way[3].g_bank[1]``
     - 72
     - -30.3 / 35.4
     - +3.9 / 54.8
   * - ``u_work_counters.u_issued``
     - 77
     - -27.4 / 43.8
     - +14.1 / 64.6
   * - ``u_pin_table.g_way[0].g_bank[0]``
     - 62
     - -22.5 / 45.5
     - +21.7 / 66.6
   * - other five memories
     - 202
     - -13.0 to +6.7
     - +20.7 to +70.2

Functional inputs have the smallest share of cells. Their skew at FF is 34 ps on average, and 481 endpoints would be
short without cells.

SI pins are timed in the functional mode, where their checks stand with the same clocks, uncertainty and derates as
in shift mode (sign-off's worst functional hold is an SI pin). With the shift SDC read instead, the timer finds no
path from the registers behind the clock gates: on the clock-tree database of this rebuild only 103 of 1,933 scan
endpoints with delay cells had a hold path in that mode, so we did not use it.

Clock tree
----------

The tree holds 1,607 cells: 1,181 buffers and clock gates and 426 balancing loads that the tree builder adds to level
nets and that drive nothing. Loads are pin plus extracted wire capacitance at SS, the span is the half perimeter of the
net's pins, and the slew is the output's at SS.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - fanout, mean
     - load, mean / max (fF)
     - span, mean / max (um)
     - slew, mean / max (ps)
   * - BUFx24
     - 731
     - 7.0
     - 10.2 / 50.8
     - 23.1 / 97.6
     - 16.9 / 45.4
   * - BUFx12
     - 143
     - 5.4
     - 15.3 / 32.7
     - 38.6 / 86.0
     - 27.1 / 46.6
   * - BUFx8
     - 188
     - 19.7
     - 15.4 / 21.9
     - 18.2 / 62.3
     - 32.9 / 44.7
   * - ICGx4
     - 115
     - 1.0
     - 2.7 / 7.2
     - 1.9 / 14.8
     - 14.8 / 28.3
   * - BUFx12f, BUFx2 (port register clocks)
     - 1, 3
     -
     -
     -
     -
   * - balancing loads (BUFx8 130, BUFx4 47, inverters 249)
     - 426
     - 0
     -
     -
     -

BUFx24 is the largest cell in the tree and the least loaded: 10.2 fF on average at 16.9 ps, where the limit is 60 ps.
677 of the 731 sit behind the clock gates:

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - sinks
     - BUFx24 / other buffers / loads
     - BUFx24 load, mean (fF)
   * - pending window entry gates
     - 16
     - 2,000
     - 272 / 71 / 164
     - 12.5
   * - load counter gates
     - 64
     - 768
     - 192 / 0 / 51
     - 5.1
   * - refresh queue slot gates
     - 8
     - 456
     - 72 / 0 / 56
     - 8.6
   * - sequencer choose gates
     - 8
     - 668
     - 67 / 11 / 39
     - 13.9
   * - sequencer operation gates
     - 2
     - 245
     - 18 / 24 / 23
     - 11.4
   * - seven other groups
     - 17
     - 707
     - 56 / 25 / 30
     - 5.9 to 16.4

The tree builder builds each gate's output as a clock net of its own and starts it, like ``core_clk``, with the root
buffer of the flow's settings, a BUFx24, and its upper levels come out BUFx24 as well. Its log shows a load counter's
net with 13 sinks, no leaf buffer and a depth of two, so each of the 64 load counter gates drives three BUFx24 (5.1 fF
each, 14.9 ps at worst) for its twelve registers. The clock-tree stage's own sizing took only about eight drivers up,
so the size comes from the builder's choice and not from a slew repair. The balancing loads add 426 cells of input
capacitance to the level nets for no function.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean insertion (ps)
     - skew (ps)
     - memories (ps)
     - worst tree pin (ps)
   * - ``core_clk``
     - SS
     - 7,891
     - 362.9
     - 67.2
     - 361.4 to 386.8
     - 52.6
   * - ``core_clk``
     - FF
     - 7,891
     - 233.9
     - 41.5
     - 226.2 to 250.5
     - 50.5
   * - ``fab_clk``
     - SS
     - 169
     - 173.5
     - 21.1
     -
     - 32.9

Data buffers
------------

Every BUFx16f, BUFx6f and BUFx4f off the clock nets was read: the span, load and slew of the net that it drives and
the setup slack at its output at SS. The resizer names each buffer by the repair that made it, so we grouped them by
name: ``wire`` and ``max_length`` for the 50 um wire limit of the global-route stage, ``load_slew`` for load, slew
and fanout, ``place`` for the buffers of the timing-driven placement, and ``rebuffer`` and ``clone`` for setup repair.

.. list-table::
   :header-rows: 1

   * - size, repair
     - count
     - span, mean (um)
     - fanout, mean
     - load, mean (fF)
     - slew, mean / max (ps)
     - setup slack under 50 ps
   * - BUFx16f, ``wire`` and ``max_length``
     - 379 + 148
     - 42.9, 43.6
     - 16.1, 16.8
     - 24.8, 23.5
     - 35.0 / 71.8, 34.0 / 54.5
     - 54 + 31
   * - BUFx16f, ``load_slew``
     - 338
     - 21.0
     - 22.1
     - 29.8
     - 41.3 / 58.8
     - 3
   * - BUFx6f, ``wire`` and ``max_length``
     - 1,078 + 154
     - 46.7, 44.5
     - 2.6, 3.4
     - 11.0, 11.3
     - 30.2 / 62.6, 31.1 / 39.7
     - 129 + 10
   * - BUFx6f, ``place``
     - 658
     - 24.4
     - 9.9
     - 13.1
     - 34.3 / 161.4
     - 329
   * - BUFx6f, ``rebuffer`` and ``load_slew``
     - 30 + 12
     - 27.3, 43.6
     - 4.0, 2.8
     - 8.2, 10.9
     - 23.8 / 40.4, 30.5 / 36.5
     - 17 + 0
   * - BUFx4f, ``wire`` and ``max_length``
     - 648 + 90
     - 40.6, 40.0
     - 1.5, 1.6
     - 9.1, 8.4
     - 35.2 / 55.1, 33.0 / 47.2
     - 74 + 5
   * - BUFx4f and BUFx16f, other
     - 6 + 4
     -
     -
     -
     -
     - 7

Length, not timing, chose most of them. 2,497 of the 3,545 are repeaters for the 50 um wire limit, on nets that
span 40 to 47 um after buffering and run at 30 to 35 ps of slew, and fewer than one in eight of them has a setup
slack under 50 ps. The BUFx16f fall in two groups. 388 of them drive ``scan_en`` to the scan flops and clock gates
(328 ``load_slew`` and 60 repeaters), the ``load_slew`` ones at 22 loads and 30 fF each. The ``scan_en`` tree has no
setup check, since it is static in both modes, so its buffers were sized for load alone and run at 41 ps where the
data nets allow several times that. The other 481 are mostly repeaters on nets of about 16 loads and 24 fF. Only the 658 ``place`` BUFx6f are mostly about timing:
half of them have less than 50 ps of setup slack, and the worst has 7.9 ps.

Power
-----

Power is read at TT with the SS SPEF (the kit has one extraction, and both SPEFs are the same) on the activity of the
workload (``+test=workload``) run on the final netlist at 833 ps in Verilator. Each of the 255,455 pins got its
activity from the dump, with none left unannotated. The run passed (``BENCH PASS``, 8,093 cycles, 554 inserts).
Verilator does not run the kit's flop and clock gate models, which are UDP tables, correctly (the workload failed with
them), so those cells got plain models of their function, and the rest of the kit's models were used as they are. The figures that rest on the memories'
typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - group
     - this run (mW)
     - release 1.0 sign-off (mW)
   * - memories (estimate)
     - 40.11
     - 86.54
   * - combinational
     - 19.36
     - 20.28
   * - sequential
     - 8.78
     - 8.94
   * - clock
     - 5.08
     - 5.08
   * - total
     - 73.33
     - 120.85
   * - leakage (part of the above)
     - 1.46
     - 1.46

The standard cells come to 33.21 mW against sign-off's 34.3 mW, with clock and leakage equal to the hundredth. The
memories are less than half of sign-off's figure on the same database. We did not find why. A likely cause is
the memories' read data, which the memory models leave unknown after every cycle that does not read: a two-state
Verilator run holds it steady, while a four-state run can make it toggle. Until that is settled, memory power from
this script should not be compared with sign-off's.

By unit, cells without a unit in their name (most of the synthesized logic is flattened) are counted with the nearest
register, memory or output that they feed, so a unit's logic includes the logic in front of its registers. The
top-level pipeline is the registers P0 to P9 at the top of the hierarchy with their logic and the output path.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - memories (mW, estimate)
     - cells (mW)
     - total (mW)
   * - ``u_pin_table``
     - 5,237
     - 26.92
     - 1.04
     - 27.96
   * - ``u_work_counters``
     - 7,781
     - 13.19
     - 1.90
     - 15.09
   * - top-level pipeline
     - 7,558
     -
     - 7.35
     - 7.35
   * - ``u_hash_reply``
     - 7,369
     -
     - 5.44
     - 5.44
   * - clock tree
     - 1,607
     -
     - 5.08
     - 5.08
   * - ``u_hash_orig``
     - 5,723
     -
     - 4.91
     - 4.91
   * - ``u_pending_window``
     - 9,222
     -
     - 4.52
     - 4.52
   * - ``u_maint``
     - 14,413
     -
     - 1.87
     - 1.87
   * - ``u_engine_select``
     - 9,216
     -
     - 0.59
     - 0.59
   * - hold delay cells
     - 3,224
     -
     - 0.27
     - 0.27
   * - ``u_credit_fifo``, ``u_reset_ctrl``, not attributed
     - 728
     -
     - 0.26
     - 0.26

The clock tree is 15% of the standard-cell power, about as much as either hash unit, and most of its 1,181 drivers
sit behind clock gates. The delay cells cost little power (0.27 mW) but 3,224 cells and their area.

Not measured
------------

- The routed length of each net: dbWire's length reaches Tcl only as a pointer, so the tables give the span of the
  pins and the extracted wire capacitance instead.
- Hold in shift mode (see above). Hold of the scan inputs is read from the functional mode only.
- The gap between our memory power and sign-off's, which stays open. The workload's counts also differ from the
  figures in runs/signoff.csv (8,070 cycles and 578 inserts), which we did not trace.
- Hold without delay cells is estimated from the path's cell delays, not by removing the cells and timing again.
