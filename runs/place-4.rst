place-4: constant buffers and the single tie cell
=================================================

The place-3 report showed a slew of 3.6 ns at the set pin of the core reset's port synchronizer. Synthesis maps every
constant to one tie cell of each kind (``hilomap -singleton``), and the tie-high net reached 165 pins across the die.
The tie-low net had 585 loads, all of them buffers: the wires kept for ABC in the endpoint compares and the counter
adders include the padding slices and fixed carries, which are constant, and ``insbuf`` turned each into a buffer on
the tie cell. None of those buffers drove anything.

Two changes followed. ``flow/synth.tcl`` releases the keep attribute after ABC has mapped the logic, so constant and
duplicate wires are removed, and ``flow/place_detail.tcl`` runs ``repair_tie_fanout`` after global placement, which
put 134 tie-high cells beside their loads. The slew violation is gone, and synthesis gives 1,873 fewer cells.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - cells after synthesis
     - 64,940
     - 63,067
   * - cells placed, taps apart
     - 65,243
     - 63,657
   * - WNS at SS before and after setup repair (ps)
     - -85.9, -6.3
     - -77.7, -1.5
   * - TNS at SS after detailed placement (ns)
     - -0.04
     - -0.005
   * - SLVT share placed
     - 14.9%
     - 15.1%
   * - trial global route usage, overflow
     - 35.9%, 0
     - 37.9%, 0
   * - worst data slew (ps)
     - 3,571 (tie net)
     - within limits
