Adamite-FLD interface specification
===================================

Adamite-FLD takes one 480-bit request per ``core_clk`` cycle, looks the session up in a pin table, and returns a
96-bit result that names one of 64 engines. Both directions of a session, including a NAT-translated reply, are sent to
the same engine. Every request gets exactly one result, exactly ten cycles after it was taken. This document gives
what can be seen at the ports and through the configuration registers, in enough detail to build a reference model.
The physical plan is in the Adamite-FLD plan, and the reasoning behind several rules is in the design review.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``fab_clk``
     - in
     - 1
     -
     - engine fabric clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     -
     - fabric reset, active low, asserted asynchronously
   * - ``req_valid``
     - in
     - 1
     - core_clk
     - request present
   * - ``req_data``
     - in
     - 480
     - core_clk
     - request, fields below
   * - ``req_ready``
     - out
     - 1
     - core_clk
     - high whenever the block can take a request (low only in reset and initialization)
   * - ``res_valid``
     - out
     - 1
     - core_clk
     - result present, exactly one cycle per request
   * - ``res_data``
     - out
     - 96
     - core_clk
     - result, fields below
   * - ``crd_valid``
     - in
     - 1
     - fab_clk
     - credit return present
   * - ``crd_data``
     - in
     - 16
     - fab_clk
     - ``{engine[5:0], class[1:0], count[7:0]}``
   * - ``crd_ready``
     - out
     - 1
     - fab_clk
     - credit can be taken
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable (0 in functional operation)
   * - ``scan_in``
     - in
     - 17
     -
     - scan chain inputs, chains 0 to 15 on ``core_clk`` and chain 16 on ``fab_clk``
   * - ``scan_out``
     - out
     - 17
     -
     - scan chain outputs

A request is taken at a rising edge of ``core_clk`` where ``req_valid`` and ``req_ready`` are both high. There is no
other back pressure, and ``req_ready`` stays high from the end of initialization until the next reset. Results have no
back pressure either. A credit is taken at a rising edge of ``fab_clk`` where ``crd_valid`` and ``crd_ready`` are both
high. Outside resets ``crd_ready`` falls only as back pressure, when the eight-entry credit crossing is about to fill,
which happens only when work-counter reads hold the core's credit slots. Outputs other than the scan outputs are driven
from registers, and ``req_ready``, ``res_valid`` and ``crd_ready`` are also gated by their reset synchronizers as
described under Resets.

Request
-------

.. list-table::
   :header-rows: 1

   * - bits of ``req_data``
     - field
   * - 479:352
     - ``src_addr``
   * - 351:224
     - ``dst_addr``
   * - 223:208
     - ``src_port``
   * - 207:192
     - ``dst_port``
   * - 191:184
     - ``protocol``
   * - 183:56
     - ``nat_addr``, the NAT-translated endpoint's address
   * - 55:40
     - ``nat_port``
   * - 39:16
     - ``handle``, returned unchanged
   * - 15:0
     - ``flags``

.. list-table::
   :header-rows: 1

   * - bits of ``flags``
     - field
   * - 1:0
     - ``class``, the work class counted for the engine
   * - 2
     - ``nat_side``: 0 when the NAT endpoint replaces this packet's source, 1 when it replaces its destination
   * - 5:4
     - ``opcode``: 0 lookup, 1 lookup without insert, 2 configuration read, 3 configuration write
   * - others
     - ignored

A packet without NAT carries ``nat_addr = src_addr``, ``nat_port = src_port`` and ``nat_side = 0``. A configuration
request carries its register address in ``src_port`` and its write data in ``src_addr[63:0]``. The other fields of a
configuration request are ignored, apart from ``handle``.

Result
------

.. list-table::
   :header-rows: 1

   * - bits of ``res_data``
     - field
   * - 95:72
     - ``handle`` of the request
   * - 71:64
     - ``verdict``
   * - 63:58
     - ``engine``
   * - 57:0
     - ``datum``: the original key for a lookup, the low 58 bits of the read data for a configuration read

.. list-table::
   :header-rows: 1

   * - verdict bit
     - name
     - set when
   * - 0
     - table hit
     - a way of the pin table matched the original key
   * - 1
     - window hit
     - the original key matched a key in the pending-key window or the insert one stage ahead
   * - 2
     - inserted
     - a miss with opcode 0 was given a window entry
   * - 3
     - insert dropped
     - a miss with opcode 0 found the window full, or the request matched such an insert one stage ahead
   * - 4
     - overload
     - a miss found no eligible entry in engine selection
   * - 5
     - reply
     - the entry that gave the engine was written for the session's reply key
   * - 6
     - parity error
     - a way of the set read for this lookup has odd parity
   * - 7
     - configuration response
     - the request was a configuration read or write

A configuration read returns the 64-bit read data as ``{engine, datum}`` with verdict ``8'h80``. A configuration write
returns verdict ``8'h80`` with ``engine`` and ``datum`` zero.

Latency
-------

A request taken at the rising edge that ends cycle *n* has ``res_valid`` high in cycle *n* + 10, for every opcode and
every outcome. It is in stage Pk of the plan's pipeline in cycle *n* + *k*. Results leave in request order, so a
request taken in every cycle gives a result in every cycle. The limit is 11 cycles, so one pipeline stage can still be
added.

Keys
----

Each request has two keys, one for its own tuple (the original key) and one for the tuple of the packet that answers it
(the reply key). An endpoint is ``{addr, port}`` read as a 144-bit unsigned number. A tuple has a first and a second
endpoint and a protocol. It is canonicalized by putting the lower endpoint first, and its orientation is 1 when the first
endpoint is the higher one (the endpoints were swapped). Equal endpoints give orientation 0, so a packet sent from an endpoint to itself has the same key and orientation in
both roles and its two window keys are identical. The canonical tuple is
``T[295:0] = {lo_addr, lo_port, hi_addr, hi_port, protocol}``.

.. list-table::
   :header-rows: 1

   * - tuple
     - first endpoint
     - second endpoint
   * - original
     - ``src``
     - ``dst``
   * - reply, ``nat_side`` = 0
     - ``dst``
     - ``nat``
   * - reply, ``nat_side`` = 1
     - ``nat``
     - ``src``

The key is the low 58 bits of a CRC-64 of ``T`` with polynomial ``64'h42F0E1EBA9EA3693``, starting from zero, with no
reflection and no final inversion, and with the bits fed from ``T[295]`` down to ``T[0]``::

   crc = 0
   for i = 295 downto 0:
       feedback = crc[63] ^ T[i]
       crc = (crc << 1) ^ (feedback ? 64'h42F0E1EBA9EA3693 : 0)
   key = crc[57:0]

The key splits into the set ``key[57:49]`` and the signature ``key[48:0]``. The set's top bit ``key[57]`` is the bank,
and ``key[56:49]`` is the word address within the bank.

For example, host A sends to server B through a source NAT that rewrites A to N. The forward packet A to B carries
``nat = N`` and ``nat_side = 0``, so its reply tuple is (B, N). The answer B to N carries ``nat = A`` and
``nat_side = 1``, because the NAT rewrites its destination back to A. Its original key is the hash of (B, N) and its
reply key the hash of (A, B). Each direction therefore computes the same two keys, with their roles exchanged. Without
NAT both keys are the same, and only the orientation tells the directions apart.

Pin table
---------

The table has 512 sets of four ways in two banks of 256 sets. Each way of each bank is one 256-word SRAM.

.. list-table::
   :header-rows: 1

   * - entry bits
     - field
   * - 63
     - valid
   * - 62:14
     - signature
   * - 13:8
     - engine
   * - 7
     - direction, the orientation of the key that was inserted
   * - 6
     - reply flag, 1 for the entry of a session's reply key
   * - 5:1
     - age, 0 to 31
   * - 0
     - parity, so that the 64 bits have even parity

A word whose 64 bits have odd parity has a parity error, whether or not it is valid. Initialization writes every word
to zero, which is a clean invalid word.

Lookup
------

Opcodes 0 and 1 are lookups. A lookup reads the set of its original key and compares the four ways. A way matches when
it has even parity, is valid and holds the key's signature. Among the matching ways the lowest-numbered one whose
direction equals the request's orientation is taken, and if there is none, the lowest-numbered matching way. A table hit
gives that way's engine, and the reply verdict is the way's reply flag. A way with a parity error never matches, and the
lookup reports it but does not repair it.

The key is also compared with the pending-key window, which holds both keys of each insert that is not yet in the
table, and with the insert of the request one stage ahead. A window entry matches when either of its keys equals the
original key in all 58 bits. Within an entry the key whose direction equals the request's orientation is preferred, and
otherwise key 1. The insert one stage ahead is preferred over the window entries, and among entries the lowest index
wins. A window hit gives the entry's engine, and the reply verdict says whether the matched key was the entry's reply
key. A window hit takes priority over a table hit for the engine and the reply bit, and both hit bits are reported.

A lookup that matches neither the table nor the window selects an engine. With opcode 0 it also inserts: its original
key, its reply key, both orientations and the selected engine are placed in the lowest free window entry, and the
verdict says inserted. If all 16 entries are in use, nothing is stored and the verdict says insert dropped. Opcode 1
never inserts and sets neither bit.

A request directly behind an insert (one cycle later) that matches it takes the insert's engine, whether or not the
insert found a free entry. If the insert was dropped, the follower's verdict says window hit and insert dropped, whatever
the follower's opcode. The follower does not insert. A request two or more cycles behind a dropped insert finds no entry and selects an engine of
its own, which is the same engine unless the indirection table or the loads changed, because both directions of a
session start the search at the same entry.

Read reuse
~~~~~~~~~~

A lookup does not read the SRAMs when the request taken in the cycle directly before it was a lookup with the same original key and the
same orientation, and no write, by maintenance or by configuration, has been made to that set since the read being
reused. It reuses that read, and its bank counts as idle for maintenance in that cycle. A run of identical lookups
reuses one read until a write to the set occurs, after which the next lookup reads again. An empty slot or a
configuration request ends a run. A maintenance write in the same cycle as a reusing lookup counts as after its read,
so the lookup behind it reads again. An operation that changes no way of the set writes nothing and does not end a run,
although it still takes its write cycle *w*.

Window to table hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~

A window key written into the table in cycle *w* is still matched in the window by lookups that compare in cycle
*w* + 2 or earlier. Those are the lookups that read the set, or reused a read, before the write. Lookups that compare
later read the set after the write. An entry stays in use, and counts toward a full window, until both of its keys have
passed that point, so it is free again from cycle max(*w1*, *w2*) + 3.

Engine selection
----------------

The indirection table has ``IT_ENTRIES`` six-bit entries. The search starts at entry
``s = ((sig_orig[15:0] + sig_reply[15:0]) mod 65536) * IT_ENTRIES >> 16`` and takes the first entry from *s*, going
upward and wrapping around, whose eligibility bit is set. With no eligible entry it takes entry *s* and reports overload.
The engine is the chosen entry's contents. Because the sum of the two signatures is the same for both directions of a
session, both directions start at the same entry.

An entry is eligible when its engine's load is below ``THRESHOLD``. Eligibility is kept in registers and follows the
loads two cycles late. With the value of a register in cycle *t* written as ``X(t)``::

   over[e](t+1) = load[e](t) >= THRESHOLD(t)
   elig[i](t+1) = !over[IT[i](t)](t)

A request uses ``elig(t)`` for the search in the cycle *t* in which it is in stage P5, and reads ``IT(t+1)`` in P6.
A hit goes to its pinned engine whatever that engine's load.

Work counters and loads
-----------------------

Every lookup, hit or miss and with either opcode, is dispatched to its engine: ``issued[engine][class]`` and
``load[engine]`` are increased by one at the end of its stage P8. A credit ``{engine, class, count}`` adds ``count`` to
``returned[engine][class]`` and subtracts it from ``load[engine]``. The issued and returned counters are 16 bits and wrap.
Loads are 12 bits and saturate at 0 and 4,095. A dispatch and a credit on one engine in one cycle are applied together
as ``load + 1 - count``, saturated once.

A counter read returns ``issued - returned`` as a signed 16-bit number, sign-extended to 64 bits. It counts every lookup
taken before the read. The core takes credits from the crossing in order, at most one per cycle, and never in the P7
slot of a work-counter read, which needs the read port. A credit taken from the crossing in cycle *t* updates
``returned`` and the load at the end of cycle *t* + 1. A read whose P7 is cycle *t* + 1 or later counts it, and ``over``
reflects it from cycle *t* + 3. A credit taken at a ``fab_clk`` edge is written into the crossing at the next
``fab_clk`` edge. The core can take it from the cycle that starts at the second ``core_clk`` edge after that (the third
where the synchronizer resolves late), and later only behind earlier credits, the P7 slot of a work-counter read or
initialization. The time between a credit's handshake on ``fab_clk`` and its core-side update depends on the phase of
the two clocks, so the order of a credit and a read, or of a credit and an eligibility decision, that fall within that
time is free. A reset of the core alone with work outstanding makes later reads negative, so the fabric should be reset
together with the core.

Configuration space
-------------------

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
     - contents
   * - ``0x0000``
     - ``THRESHOLD``
     - RW
     - ``0xFFF``
     - [11:0] load at or above which an engine is skipped
   * - ``0x0001``
     - ``AGE_PERIOD``
     - RW
     - 0
     - [15:0] cycles between aging steps of each bank, 0 stops aging
   * - ``0x0002``
     - ``STATUS``
     - RO
     - 0
     - [15:0] inserts dropped, [31:16] parity errors found by maintenance reads, both saturating
   * - ``0x0003``
     - ``CONTROL``
     - RW
     - 0
     - reserved, reads 0
   * - ``0x1000`` + *i*
     - ``IT[i]``, *i* < ``IT_ENTRIES``
     - RW
     - *i* mod 64
     - [5:0] engine
   * - ``0x2000`` + ``{set[8:0], way[1:0]}``
     - pin-table word
     - RW
     - 0
     - the 64-bit word as stored; a write stores the data as given, without new parity
   * - ``0x3000`` + ``{engine[5:0], class[1:0]}``
     - work counter
     - RO
     - 0
     - ``issued - returned``, signed 16 bits
   * - ``0x3100`` + *engine*
     - load
     - RO
     - 0
     - [11:0]

Register bits above each field read 0. A load read is sampled like a counter read, after every dispatch of the requests
ahead of it. Unused addresses read 0, and writes to read-only or unused addresses are ignored. A configuration request does not
look anything up and is not dispatched. It takes both banks in its stage P3, where a pin-table word is read or written,
and a counter read also takes both counter read ports in its stage P7. Registers and the indirection table are written
at the end of its stage P6 and read in P6. Requests behind a configuration write therefore see it in request order,
with the eligibility delay above for ``THRESHOLD`` and the indirection table.

Maintenance
-----------

Each bank has its own maintenance sequencer, which reads a set and writes it back in cycles when no lookup reads that
bank. Bank *b* is idle in a cycle when the request in stage P3 is a lookup of the other bank, a lookup that reuses a read,
or no request. A configuration request and the initialization pass keep both banks busy. A sequencer has one operation
in flight. It picks the operation in an idle cycle *r* and reads the set in that cycle, chooses the ways from the read
data, writes in the first idle cycle *w* at or after *r* + 2, and can start the next operation in cycle *w* + 1. A
cancelled operation reads its set again in the next idle cycle.

Operations are taken in this order: insert keys, then refreshes, then aging.

* Insert. Each key of a window entry is written by the sequencer of its own bank, oldest entry first and key 1 before
  key 2. When both keys of an entry are in one set, one operation writes both. A key takes a valid way with a good
  parity, the same signature and the same direction if there is one, else an invalid way or a way with a parity error,
  else the way with the largest age. Ties go to the first candidate at or after the bank's rotating way pointer, which is 0 after reset. The
  pointer moves only on insert writes, to the way after the last way written, and the second key of a pair searches
  from the way after the first key's way, which it never takes. The entry written
  is valid, with the key's signature, the engine, the key's orientation as direction, reply flag 0 for key 1 and 1 for
  key 2, age 0 and parity.
* Refresh. A table hit whose selected way (the one that gives the table hit its engine) has an age that is not zero
  queues a refresh of the request's original key and of its reply key, so that one-way traffic keeps the reply entry
  alive too. Each bank has a four-deep refresh queue. A key already in its queue is not queued again, and a key that
  finds its queue full is dropped. A refresh sets the age to zero on every valid, good-parity way of the set that holds
  the key's signature. A refresh is queued at the end of the hit's P5, also when a window hit gives the engine, the
  original key before the reply key, and identical keys once. A refresh taken from the queue in the same cycle frees its
  place first.
* Aging. When ``AGE_PERIOD`` is not zero, each bank requests an aging step every ``AGE_PERIOD`` cycles and keeps the
  request until it is served, also when ``AGE_PERIOD`` is then set to 0. Writing ``AGE_PERIOD`` restarts the count, so
  the next request is raised at the end of cycle *t* + ``AGE_PERIOD``, where *t* is the write's P6. A request that falls
  due in cycle *t* is kept. A step takes the bank's next set, in order from 0 to 255 starting at 0 after reset, adds one
  to the age of every valid, good-parity way, and writes a way that was already at age 31 as zero. Clean invalid ways
  are never rewritten, and a refresh writes only the ways whose age changes.

Every maintenance read checks the parity of all four ways. A way with a parity error is written back as zero, never with
fresh parity, and counted once in ``STATUS`` at the end of the cycle in which it is written back (an operation that is
cancelled counts nothing). The count of dropped inserts in ``STATUS`` counts misses whose insert found the window full,
not the requests behind them that inherit the drop.

Sustained rate and limits
~~~~~~~~~~~~~~~~~~~~~~~~~

Lookups leave one bank idle in each cycle, and an insert needs a read and a write in its bank for each key. A session
with NAT, whose keys usually lie in different sets, takes four idle-bank cycles, and a session without NAT two, so at
best the window empties at one NAT insert every four cycles or one plain insert every two. The sequencer's own
read-to-write spacing lowers this further. The testbench's ``insert_rate`` run, a burst of new sessions at one per
cycle, measures 19.3% of cycles for NAT sessions and 38.1% for plain ones, and the window is full after 19 sessions;
from then on about four in five NAT inserts are dropped until the burst ends. A bank that is read by a lookup in every cycle, without reuse, gets no maintenance at all,
so its inserts wait in the window while the other bank's inserts go on.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a lookup and an insert write to one set
     - the lookup either reads before the write and matches the key in the window, or reads after it and matches the
       table; it never misses both
   * - two inserts into one set
     - the bank's sequencer serializes them, and the second reads the first's result, so they never take the same way
   * - a reply one cycle behind its insert
     - matches the insert one stage ahead and gets its engine, also when the insert was dropped
   * - a reply two or three cycles behind its insert
     - matches the window entry, which cannot have been written to the table yet (the earliest write is three cycles
       after allocation)
   * - refresh or aging against an insert to one set
     - served one after the other by the bank's sequencer, each reading the set afresh; an insert goes first
   * - a configuration write against maintenance on one set
     - the configuration write takes effect at its P3; an operation that had read the set before is cancelled and reads
       it again, so the written word is never overwritten with data read before it
   * - a configuration write against engine selection
     - the first request whose P6 comes after the write's P6 reads the new indirection table entry; its eligibility
       follows two cycles later
   * - a dispatch and a credit on one engine in one cycle
     - applied together, ``load + 1 - count``, saturated once
   * - a counter read with dispatches in flight
     - counts every lookup taken before it
   * - a counter read and a credit in the crossing
     - the order is free
   * - the window full
     - the miss still gets an engine, and the verdict says insert dropped
   * - a bank read in every cycle
     - no maintenance on that bank until a cycle is idle; the other bank is unaffected

Resets
------

Both clocks must run during every reset. Outside resets ``fab_clk`` may stop. The core goes on, and a credit taken at
the last edge before the stop is counted after the next ``fab_clk`` edge. At power-up both resets must be asserted
together.

``core_rst_n``
   ``req_ready`` and ``res_valid`` fall as soon as it is asserted. The fabric side sees it through a synchronizer,
   lowers ``crd_ready`` at a ``fab_clk`` edge and acknowledges, and only then does the core's internal reset take effect.
   ``crd_ready`` falls by the fourth ``fab_clk`` edge after ``core_rst_n`` is asserted. Until then it still follows the
   credit crossing, and a credit taken in that time is lost with the crossing. ``crd_ready`` changes only at ``fab_clk``
   edges while the fabric runs, and no credit is taken once the core's internal reset is in effect. The core reset
   clears the pipeline, the window, the sequencers, the loads, the credit crossing (credits still in it are lost) and
   every register to its reset value. After it is released, an initialization pass of 256 cycles writes zero to every
   pin-table word and both counter memories. ``req_ready`` rises at the 260th ``core_clk`` edge after the release (one
   later where the synchronizer resolves late). After initialization ``crd_ready`` rises by the fourth ``fab_clk`` edge
   after ``req_ready`` rises. Both ``crd_ready`` figures are one edge later where a synchronizer resolves late. Results
   of requests taken before the reset are never delivered. The minimum length is 16 ``core_clk`` cycles and 14
   ``fab_clk`` cycles, whichever is longer.

``fab_rst_n``
   It only lowers ``crd_ready``, at once, because the fabric is itself in reset. A credit that was already taken still
   goes through the crossing and is counted. ``crd_ready`` returns within three ``fab_clk`` edges after the release.
   The minimum length is 4 ``fab_clk`` cycles.

Both together
   As ``core_rst_n``, with ``crd_ready`` already low from ``fab_rst_n``.

The first request after initialization can be presented in the first cycle in which ``req_ready`` is high, and the
first credit in the first cycle in which ``crd_ready`` is high.
