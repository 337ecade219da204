Protocol model check
====================

The pin table, the pending-key window and the two maintenance sequencers share one job: a session must reach the same
engine from both directions, also while its insert is still on its way into the table. We checked the rules for this in
two small Murphi models before the RTL was written. The message model looks at the agents and the messages between
them with the timing abstracted away. The pipeline model runs stages P3 to P6 cycle by cycle with the window, both
banks and both sequencers, and checks the timing rules that the message model takes for granted. Both follow the
Adamite-FLD interface specification (sections Lookup, Read reuse, Window to table hand-over and Maintenance).

``make model`` builds both models with rumur (Debian package ``rumur``) into ``build/model``, compiles the generated C
with ``-O2 -mcx16``, runs each verifier with four threads and a limit of five minutes, and fails when a verifier
reports an error, runs out of time or cannot be built. The run is not part of CI.

Common scope
------------

Both models use the smallest size at which requests collide: two sessions with NAT, so four keys, two banks with one
set each, two ways per set, a window of two entries and two engines. Engines are a Murphi scalarset, so a state and its
copy with the engines swapped count once. A miss may select either engine, which covers every start index and every
eligibility pattern. With NAT each key is always seen with one orientation, so the direction bit follows from the key.

The keys of the two sessions are placed on the banks in one of four ways that remain distinct once banks, sessions and
directions are renamed.

.. list-table::
   :header-rows: 1

   * - placement
     - keys of session 0
     - keys of session 1
     - what it exercises
   * - all in one set
     - bank 0, bank 0
     - bank 0, bank 0
     - four keys in two ways, eviction between sessions, same-set pairs
   * - a set each
     - bank 0, bank 0
     - bank 1, bank 1
     - one operation writing both keys, two sequencers in parallel
   * - across both banks
     - bank 0, bank 1
     - bank 0, bank 1
     - the two keys of one entry written by different sequencers at different times
   * - three and one
     - bank 0, bank 0
     - bank 0, bank 1
     - eviction together with a split entry (pipeline model only)

Both models start from the initialized table. A core reset in mid-traffic clears the pipeline, the window and the
sequencers and initializes the table again before the next request, which is the start state, so reset is not modelled
as a rule. It would also make the liveness check pass trivially.

The checker follows each session. The first result of a session pins its engine (and, in the pipeline model, which key
inserted, for the reply verdict). A session is spoiled when one of its keys legitimately leaves the table and the
window: an insert evicts it, aging or a configuration write destroys it, or its insert finds the window full. A spoiled
session is not checked until every trace of it has left the table, the window and the pipeline, and it then starts
afresh. So every check below holds for every session that has lost nothing.

.. list-table::
   :header-rows: 1

   * - check
     - kind
     - models
   * - a session resolves to its pinned engine, and to the reply verdict of its inserting direction
     - data
     - both (reply in the pipeline model)
   * - every table word and window entry of a session holds its pinned engine
     - data
     - both
   * - no key of a live session is lost from the table, the window and the insert in P6
     - data
     - both
   * - a session with nothing stored resolves only with a miss
     - data
     - both
   * - a key is held by at most one way of its set
     - data
     - both
   * - the two keys of one insert never take the same way
     - ownership
     - both
   * - a maintenance write finds its set as it read it (one writer per set)
     - ownership
     - message
   * - a bad-parity way is written back as zero, or replaced by an insert, never made valid
     - data
     - message
   * - a window key is written once, and freed only after its write
     - order
     - both
   * - a cancel reaches a sequencer only between its read and its write
     - order
     - message
   * - a lookup holding a read from before the write of its key still finds the key in the window
     - order
     - pipeline
   * - from every state the window can empty again
     - liveness
     - both
   * - no state without a move (rumur's stuttering deadlock check)
     - deadlock
     - both

Message model
-------------

The message model has one lookup in flight, the insert in P6, the window, a sequencer and its table bank per bank, a
one-deep refresh queue per bank, the aging walker and configuration writes. Every step of an agent is one rule, and
the rules interleave freely.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - taken
   * - lookup read
     - pipeline, bank
     - at once, the lookup keeps the read data until it resolves
   * - insert request
     - P6, window
     - any time later; a lookup that resolves meanwhile matches it
   * - maintenance read and data
     - sequencer, bank
     - at once, the way choice is registered from the data
   * - maintenance write
     - sequencer, bank
     - only with no cancel pending
   * - configuration write cancel
     - bank, sequencer
     - any time; expected only between a read and its write
   * - window free
     - sequencer, window
     - as soon as no lookup holds a read of that bank from before the write
   * - refresh
     - pipeline, refresh queue
     - at the resolve of a table hit on an aged way, also under a window hit, for both keys
   * - aging step
     - walker, sequencer
     - when the sequencer has no insert or refresh to do

A message that arrives in a state that does not expect it stops the run with an error. The window free waits for the
lookups that read before the write. The real design gets this from timing (a key stays matchable up to cycle *w* + 2),
and the pipeline model checks that timing.

Left out, to stay within five minutes:

* one aging step per run with ages 0 and 1, so refresh after aging is reached but aging a way out is not (an aged-out
  key is lost like a key overwritten by a configuration write, which is covered);
* one configuration write per run, which plants a bad-parity word;
* refresh queues one deep instead of four;
* the reply flag and reply verdict (checked in the pipeline model);
* the three-and-one placement (in the pipeline model);
* sessions without NAT, opcode 1 and configuration reads.

Pipeline model
--------------

One rule firing is one core cycle. The rule takes the request entering P3 (an empty slot or a lookup of one of the four
keys) and the engine that selection gives a miss in P6, and updates every register from its value in that cycle. P3
decodes the bank and reads the set, or reuses the read of the request directly ahead when that was a lookup of the same
key with no write to the set since its read. P5 compares with the insert in P6, then the window entries in index order,
then the table. P6 selects, forwards its engine to a follower that matched it, and puts its insert into the lowest
entry that is free in that cycle. A sequencer reads in an idle cycle *r*, registers its choice at the end of *r* + 1,
writes in the first idle cycle at or after *r* + 2 and is free in the next cycle. A key written in cycle *w* is matchable
up to *w* + 2, and an entry is free from max(*w1*, *w2*) + 3.

Left out, to stay within five minutes:

* ages, refresh and aging (every valid way ties on age, so the rotating pointer alone picks the victim);
* configuration requests, and with them cancels and parity errors; a configuration write can never end a reuse run,
  because the request after it cannot reuse;
* sessions without NAT, opcode 1 and the window full beyond two entries.

Results
-------

Both models pass. Neither found a fault in the rules of the specification at these sizes.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time, 4 threads
   * - message
     - 8,006,278
     - 27,322,984
     - 171 s
   * - pipeline
     - 566,606
     - 5,666,060
     - 60 s

The first complete versions did not finish. The message model passed 63 million states in eleven minutes on one
placement, with unlimited aging and configuration writes. Bounding aging to one step, configuration writes to one and
dropping the three-and-one placement brought it to the figures above. The pipeline model with refresh and aging steps
and configuration writes ran at about 25,000 states a second and did not finish its liveness pass within the limit, so
those moved to the message model.

The only error the models showed in their final form was one of our own: the message model read an undefined slot when
it shifted a two-deep queue, which rumur reports as an error. It was fixed in the model.

While writing them we had to settle a few points that the specification now states:

* A maintenance write in the same cycle as a reusing lookup counts as after its read, so the lookup behind reads again.
  Otherwise reuse and the sequencer would each wait for the other.
* The rotating pointer moves only on insert writes, and the second key of a pair searches from the way after the
  first key's way.
* A refresh is queued on a table hit on an aged way also when a window hit gives the engine. The message model first
  queued it only when the table gave the engine, and was changed to match.
* An aging request that waits behind inserts and refreshes behaves like one that arrives when the sequencer has nothing
  else to do, so the message model takes it only then.

Counterexamples with a rule taken out
-------------------------------------

To show that the checks can fail, we ran each model with one rule of the specification changed. Every change gave a
counterexample within a few seconds. Each is the case for a testbench scenario below.

.. list-table::
   :header-rows: 1

   * - rule changed
     - model
     - check that failed
     - rule it confirms
     - scenario
   * - a written key matchable only up to *w* + 1
     - pipeline
     - lookup holding an old read does not find its key
     - Window to table hand-over
     - 1
   * - reuse also after a write to the set
     - pipeline
     - session resolved to a second engine
     - Read reuse
     - 1
   * - no forward from the insert in P6
     - pipeline
     - session resolved to a second engine
     - Lookup (request directly behind an insert)
     - 2
   * - entry freed when either key is done
     - pipeline
     - key of a live session lost
     - Window to table hand-over
     - 3
   * - second key of a pair may take the first key's way
     - pipeline
     - two keys of one insert chose the same way
     - Maintenance (insert)
     - 4
   * - window free taken without waiting for older reads
     - message
     - session resolved to a second engine
     - Window to table hand-over
     - 1
   * - configuration write without cancel
     - message
     - set written by another owner between read and write
     - Maintenance (cancelled operation)
     - 5
   * - bad-parity way written back valid
     - message
     - bad-parity way written back valid
     - Maintenance (parity)
     - 6

The trace of the first row, counted in cycles of stage P3 after initialization with ``AGE_PERIOD`` at 0, with a NAT
session S whose forward key K lies in bank 0:

.. list-table::
   :header-rows: 1

   * - cycle
     - P3
     - bank 0
     - window, table
   * - 0
     - A, lookup of K
     - read, miss
     -
   * - 3
     - (A in P6, miss, engine E)
     -
     - entry 0 takes S
   * - 4
     - empty
     - sequencer reads
     -
   * - 5
     - B, lookup of K
     - read, miss
     - sequencer choice registered
   * - 6
     - C, lookup of K
     - reuses B's read, bank idle, sequencer writes K
     - K written, *w* = 6
   * - 8
     - (C in P5)
     -
     - C compares with the window at *w* + 2 and must match K

With the key matchable only up to *w* + 1, entry 0 was freed at cycle 8, C missed both the window and its old read,
and selected an engine of its own. With reuse allowed after the write, a lookup of K in cycle 7 reused the same old
read and compared at *w* + 3, after the entry was freed, with the same result.

Testbench scenarios
-------------------

Cycles are those in which requests are taken, with ``AGE_PERIOD`` at 0 and the block idle after initialization. All
requests have the same latency, so only the offsets matter. "Lookup" means opcode 0.

.. list-table::
   :header-rows: 1

   * - scenario
     - requests
     - expected
   * - 1, hand-over under reuse
     - NAT session S with its two keys in different banks. Cycle 0 the forward packet, cycles 1 to 4 none, cycles 5, 6
       and 7 the forward packet again.
     - All four results give the engine of cycle 0. Cycle 0 says inserted. Cycles 5 and 6 say window hit without
       table hit. Cycle 7 reads again and says table hit without window hit.
   * - 2, reply directly behind its insert
     - New NAT session S. Cycle 0 the forward packet, cycle 1 the reply packet. Repeat with the window full.
     - The reply gets the forward packet's engine, window hit, not inserted. With the window full both results say
       insert dropped.
   * - 3, entry held until both keys are written
     - NAT session S with its forward key in bank 0 and its reply key in bank 1, and two other keys X and Y in bank 0.
       Cycle 0 the forward packet of S, cycles 1 to 5 none, cycles 6 to 13 lookups without insert (opcode 1)
       alternating X and Y, cycle 14 the forward packet of S, cycle 15 the reply packet of S.
     - The reply key is written in cycle 6 and the forward key in cycle 15, the first idle cycle of bank 0. The forward
       packet of cycle 14 gives window hit without table hit, and the reply packet gives table hit with the reply
       flag, both with the engine of cycle 0.
   * - 4, a pair in one set
     - A session without NAT (both keys in one set), starting from an empty set. Cycle 0 its forward packet, then
       after the insert is written its forward and reply packets, then configuration reads of the four ways.
     - The two entries are in different ways, with reply flags 0 and 1, both with the engine of cycle 0.
   * - 5, configuration write during an insert
     - New session S with forward key K in set X. Cycle 0 the forward packet, cycles 1 to 4 none, cycle 5 a
       configuration write of a bad-parity word into way 3 of set X, cycles 6 to 10 none, then configuration reads of
       the four ways of X and of ``STATUS``, then the forward packet.
     - The insert is cancelled and reads X again, so the planted word never comes back: way 3 reads zero or holds K.
       When it reads zero, ``STATUS`` counts one parity error. The last packet is a table hit with the engine of
       cycle 0.
   * - 6, parity error never repaired
     - A session S in the table. A configuration write of S's entry with one bit flipped, then ``AGE_PERIOD`` = 1 until
       the set has been aged, then a configuration read of the word, then a packet of S.
     - The word reads zero, ``STATUS`` counts one parity error, and the packet misses the table.
