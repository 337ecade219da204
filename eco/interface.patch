--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -3,8 +3,10 @@
 
 Adamite-FLD takes one 480-bit request per ``core_clk`` cycle, looks the session up in a pin table, and returns a
 96-bit result that names one of 64 engines. Both directions of a session, including a NAT-translated reply, are sent to
-the same engine. Every request gets exactly one result, exactly ten cycles after it was taken. This document gives
-what can be seen at the ports and through the configuration registers, in enough detail to build a reference model.
+the same engine, except that, with ``MATCH_DIRECTION`` set, a session can lose one direction to a later session that
+shares the key and direction of one of its entries (section Lookup). Every request gets exactly one result, exactly ten
+cycles after it was taken. This document gives what can be seen at the ports and through the configuration registers,
+in enough detail to build a reference model.
 The physical plan is in the Adamite-FLD plan, and the reasoning behind several rules is in the design review.
 
 Ports
@@ -287,6 +289,18 @@
 gives that way's engine, and the reply verdict is the way's reply flag. A way with a parity error never matches, and the
 lookup reports it but does not repair it.
 
+When ``CONTROL.MATCH_DIRECTION`` is set, a way matches only if its direction also equals the request's orientation, so a
+way of the other direction never gives a hit. A request that finds only such a way misses, selects an engine and, with
+opcode 0, inserts like any other miss. For example, host A sends to B through a source NAT that rewrites A to N, so the
+table holds the forward entry of (A, B). A packet from B to A that has not passed the translator, and belongs to a
+session of its own, has the same key with the other orientation. With the bit clear it hits the forward entry and goes
+to the NAT session's engine. With the bit set it misses and its key is written to another way. If that packet carries
+NAT, from then on each session hits its own way. If it carries none, its reply key is the forward entry's key and
+direction, so its insert writes over the forward entry with its own engine. From then on the NAT session's forward
+packets go to that engine and its replies to the NAT session's engine. In general, when two sessions share one key and
+direction, the later insert takes the entry. The bit changes nothing in the window: a window entry still matches on the
+key alone and keeps its priority over the table.
+
 The key is also compared with the pending-key window, which holds both keys of each insert that is not yet in the
 table, and with the insert of the request one stage ahead. A window entry matches when either of its keys equals the
 original key in all 58 bits. Within an entry the key whose direction equals the request's orientation is preferred, and
@@ -393,7 +407,7 @@
      - ``CONTROL``
      - RW
      - 0
-     - reserved, reads 0
+     - [0] ``MATCH_DIRECTION``: a table way hits only when its direction equals the request's orientation
    * - ``0x1000`` + *i*
      - ``IT[i]``, *i* < ``IT_ENTRIES``
      - RW
@@ -420,7 +434,10 @@
 look anything up and is not dispatched. It takes both banks in its stage P3, where a pin-table word is read or written,
 and a counter read also takes both counter read ports in its stage P7. Registers and the indirection table are written
 at the end of its stage P6 and read in P6. Requests behind a configuration write therefore see it in request order,
-with the eligibility delay above for ``THRESHOLD`` and the indirection table.
+with the eligibility delay above for ``THRESHOLD`` and the indirection table. A write to ``CONTROL`` reaches the hit
+select one cycle later than the other registers, so the requests taken in the two cycles directly after it still look
+up by the old value of ``MATCH_DIRECTION``, and every request taken three or more cycles after it by the new one, also
+when it reuses a read.
 
 Maintenance
 -----------
@@ -498,6 +515,12 @@
    * - a configuration write against engine selection
      - the first request whose P6 comes after the write's P6 reads the new indirection table entry; its eligibility
        follows two cycles later
+   * - a write to ``CONTROL`` against lookups in flight
+     - the requests taken in the two cycles directly after the write follow the old ``MATCH_DIRECTION``, and every
+       request taken three or more cycles after it the new value, whether a lookup reads the set or reuses a read
+   * - two sessions with the same key and direction (with ``MATCH_DIRECTION`` set)
+     - the later insert takes the entry, and the earlier session's packets with that key and direction go to the later
+       session's engine
    * - a dispatch and a credit on one engine in one cycle
      - applied together, ``load + 1 - count``, saturated once
    * - a counter read with dispatches in flight
