place-3: parity and window offer paths, and setup repair at placement
=====================================================================

Two RTL changes, both without a change in behaviour at any register, and one flow change:

* In the bank sequencer, each way class (same key, same pair key, ways kept or zeroed) is formed without parity first,
  and the parity result joins at a last gate. Synthesis treats the SRAM outputs as arriving with the clock, so it had
  put the parity tree at the start of a five-gate chain. The parity count moves to the write cycle.
* In the pending window, the offer to each sequencer is chosen among the keys already held, and the entry being
  allocated, which is always the youngest, is taken only when no held key is left. The late bank bits of the insert
  now enter at the last multiplexer instead of the age comparison.
* ``flow/place_detail.tcl`` runs ``repair_timing -setup`` before legalization.

The bench passed all twelve runs with the same figures as before, and the mutants run caught 29 of 30. Global
placement then left WNS -85.9 ps over 701 endpoints, which setup repair closed with 65 threshold swaps, 12 upsizes and
6 buffers, for no measurable area. After detailed placement (``5_2_place_paths.rpt``)::

   u_pin_table.g_way[3].g_bank[0].u_sram.u_macro/wd_in[58] (fakeram_256x64)  758.00  764.34   -6.34 (VIOLATED)
   u_pin_table.g_way[3].g_bank[0].u_sram.u_macro/wd_in[56] (fakeram_256x64)  758.00  761.64   -3.64 (VIOLATED)
   u_maint.g_bank[1].u_refresh_queue.g_slot[1].key[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  771.62  774.76   -3.14 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - WNS at SS (ps)
     - -129.8
     - -6.3
   * - TNS at SS (ns)
     - -2.0
     - -0.04
   * - hold WNS, ideal clocks (ps)
     - -0.9
     - 0.0
   * - cells after synthesis
     - 65,827
     - 64,940
   * - cells placed, taps apart
     - 66,237
     - 65,243
   * - SLVT share placed
     - 11.2%
     - 14.9%
   * - trial global route usage, overflow
     - 33.2%, 0
     - 35.9%, 0

The placed timing is within 5% of the period, so the clock tree starts from this database. The trial global route
shows the east strip, between the macro rows and the result pins, as the most crowded area (``adamite_fld_congestion.png``).
The placement report also lists one slew violation, 3.6 ns at the set pin of the core reset's port synchronizer,
which the tree stage has to answer.
