place-2: RTL restructured for the placement paths
=================================================

The RTL changes, all without a change to the specified behaviour, were:

* the window compare moved into P4 against the entries as they will stand in P5, with P5 keeping only the compare with
  the insert directly ahead and the masking by each entry's matchable period;
* the refresh queue compares registered a cycle early;
* the window offer computed for both outcomes of the late "sequencer writes now" signal, and the reuse compare given a
  register of the last read key, so bank-idle comes from flops;
* the endpoint compare written as a tree of 4-bit slices, and the reply unit comparing both NAT orders side by side;
* new-entry parity registered in the choose cycle and the late input placed last in the SRAM address multiplexers;
* one bank-select flop per way channel, and clock gates on the 64 load counters and the credit FIFO words.

The bench passed all twelve runs after each change, with the same figures. A cycle comparison against the place-1 RTL
over about 1.5 million random results found no difference. Placement then gave::

   worst slack max -129.8
   tns max -1983.2
   worst slack min -0.9

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS (ps)
     - -172.8
     - -129.8
   * - TNS (ns)
     - -50.6
     - -2.0
   * - failing endpoints
     - 1,076
     - 93
   * - cells after synthesis
     - 64,142
     - 65,827
   * - cells placed
     - 67,128
     - 66,237
   * - buffers placed
     - 14,217
     - 12,508
   * - trial global route usage
     - 34.8%
     - 33.2%

Two groups remain. The maintenance read data from the SRAM (240 ps with the derate) goes through the 64-bit parity tree
and the signature compare into the sequencer's choose registers (-130 to -38 ps); the next step is to compute the
parity and the compare in the way channels beside the macros. The allocating insert's bank bit (``p5_datum_q[57]``)
runs through the window's oldest-entry logic into the offer's pair flag (-123 ps). The target of -42 ps at placement is
not met, so the clock tree and routing were not started on this database.
