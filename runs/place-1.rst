place-1: first placement at 833 ps
==================================

The flow placed the full design (64 indirection entries) at the real clock: 64,142 cells after synthesis, 67,128
placed, utilization 53.3% at the start and 57.3% after placement, core 145.2 by 187.9 um. The trial global route had
no overflow on any layer (34.8% total usage, M3 the fullest at 59%). Setup missed badly::

   worst slack max -172.8
   tns max -50643.5
   worst slack min 0.3

About 1,080 endpoints failed. The paths, read from the placement report, fell in a few groups:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - path
     - cause
   * - -173
     - 6
     - ``p4_datum_q`` to ``p5_hit_engine_q``, ``p5_reply_q``, ``insert_q``
     - the 58-bit window compare against 32 keys and the insert ahead, then priority and engine select, all in P5
   * - -121
     - 66
     - ``p2_valid_q`` to the window's offer registers
     - the key offered to a sequencer waited for the same cycle's bank-idle decode, which waited for the reuse compare
   * - -104
     - 462
     - ``p4_datum_q`` to the refresh queue slots
     - the refresh queue compared the pushed keys with its slots in the push cycle
   * - -60, -45
     - 488
     - ``p0_request_q`` to both hash units' tuple registers
     - the 144-bit endpoint compare was mapped as a ripple chain driving a 296-bit swap with high fanout
   * - -54, -47
     - 15
     - sequencer state to SRAM ``addr_in`` and ``wd_in``
     - late select into the address multiplexer, parity of new entries computed in the write cycle

Every group was traced to RTL structure, so the next step was RTL changes and not flow settings. Not run: the clock
tree, hold repair, detailed routing and sign-off checks on layout.
