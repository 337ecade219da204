Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked from the requirements and
the plan alone. Each row is a fault that they showed with a concrete case. The plan was changed for every one, and the
specification (Adamite-FLD interface specification) carries the fixed rule. Rows 12 to 17 came from a second reading of
the plan and the requirements, done before the RTL was written, and each also held for the plan as first drawn.

The last column names the testbench run (``+test=NAME`` in ``design.json``) or the model that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One maintenance engine for both banks cannot keep up with back-to-back new sessions, and a set waiting on a busy
       bank stops all work on the other bank.
     - high
     - One sequencer per bank. A lookup repeating the previous key reuses its read, so its bank is free for maintenance.
       The specification states the sustained insert rate and the busy-bank limit.
     - ``insert_rate`` (rate and drops), ``bank_busy``
   * - 2
     - With the window full, a request right behind a dropped insert looked for a window entry that was never written
       and took another engine.
     - high
     - The engine is forwarded from the selection register one stage ahead, whether or not the insert was stored, and
       both results report the drop.
     - ``race``
   * - 3
     - For a destination-translated session the reply key was computed from the wrong tuple, so one direction never
       found the other's entry once an entry had aged out.
     - high
     - A NAT-side flag in the request selects the reply tuple, ``{dst, nat}`` or ``{nat, src}``.
     - ``nat``
   * - 4
     - The victim rule "oldest, lowest way first" took the newest entry when all ages were equal, so two new sessions in
       one set evicted each other, and a session without NAT overwrote its own forward entry with its reply entry.
     - high
     - Ties go to a rotating way pointer per bank that moves past each way written.
     - ``set_victim``, pipeline model (pair rule and pointer order only)
   * - 5
     - A window entry was freed when one key was written, and a reply that had read the set just before that write missed
       both the table and the window.
     - medium
     - A key stays matchable until every lookup that read the set before its write has compared, and the entry is freed
       only when both keys are past that point.
     - ``race``, pipeline model
   * - 6
     - The start index taken from the low key bits could not reach the upper half of a 256-entry indirection table and
       weighted a 96-entry table unevenly.
     - medium
     - The start index scales a 16-bit value by ``IT_ENTRIES``.
     - ``workload`` (every entry starts a search, half of them in the upper half)
   * - 7
     - A ready output from a synchronously reset flop stayed high at the first edge of a reset, so a transfer was counted
       as taken and then lost.
     - medium
     - ``req_ready`` is gated by the core reset synchronizer and ``crd_ready`` by the fabric reset synchronizer (row 17
       changes how the core reset reaches ``crd_ready``).
     - ``reset_core``, ``reset_fab``, ``reset_both``
   * - 8
     - Maintenance wrote a corrupted way back with fresh parity, so the session moved silently to another engine.
     - medium
     - Maintenance reads check parity and write a bad way back as zero. A lookup treats it as a miss and reports it.
     - ``parity_age``
   * - 9
     - The latency was counted as nine cycles, but the ten register ranks give ten.
     - medium
     - Latency 10, one stage of margin against the limit of 11.
     - ``workload`` (latency figure)
   * - 10
     - The 12-bit load counter wrapped to zero after 4,096 dispatches without credits, and new sessions went to a
       stalled engine.
     - medium
     - Loads saturate at 4,095 as well as at 0.
     - ``credits``
   * - 11
     - After a core reset alone, credits for earlier work made a counter read show a value near 65,000.
     - low
     - The read is a signed 16-bit number, and the integration notes ask for the fabric to be reset with the core.
     - ``reset_core``
   * - 12
     - A run of identical lookups reused a miss read before the insert was written, so once the key left the window a
       later lookup selected again and could move the session to another engine. A configuration write to the set was
       likewise hidden.
     - high
     - Reuse ends after any write to the set, by maintenance or configuration, and reuse also needs the same
       orientation. The hand-over rule keeps the key in the window until the last lookup on the old read has compared.
     - ``race``, pipeline model
   * - 13
     - With one-way traffic only the forward entry was refreshed, so the reply entry of a live NAT session aged out and
       the next reply selected a new engine and overwrote the forward entry.
     - high
     - A hit on an aged way queues refreshes for both the original and the reply key.
     - ``nat``
   * - 14
     - When an insert was dropped, the reply of a NAT session started its search from its own signature and normally
       reached another engine.
     - medium
     - The start index uses the sum of both keys' signature bits, which is the same in both directions.
     - ``race``, ``insert_rate``
   * - 15
     - A fabric reset cleared the credit input register, losing a credit whose handshake had completed, so the engine's
       load stayed high until a core reset.
     - medium
     - The fabric reset only lowers ``crd_ready``. A credit already taken still goes through the crossing.
     - ``reset_fab``
   * - 16
     - The reply verdict was zero for every NAT reply, and without NAT it depended on which of two matching ways hit
       select took.
     - medium
     - The entry stores a reply flag (the age shrinks to five bits), the verdict reports it for table and window hits,
       and hit select prefers the way whose direction equals the request's orientation.
     - ``set_victim``, ``race``
   * - 17
     - A core reset pulled ``crd_ready`` low asynchronously while the fabric kept running, so the sender could see a
       handshake half taken.
     - medium
     - On a core reset the fabric side first lowers ``crd_ready`` from a ``fab_clk`` flop and acknowledges, and only
       then does the core's internal reset take effect. The minimum reset length includes this.
     - ``reset_core``, ``reset_both``, and a port monitor in every run

Release 1.1 review
------------------

The plan for release 1.1 (a clock offset for each memory, a tree sized from the floorplan, scan chains ordered by clock
leaf, and goals on cell area, standard-cell power and placed cells) was read against the budgets and limits by a
reviewer with the requirements, the plan, and release 1.0's documents, constraints and sign-off configuration. The
plan was changed for each fault below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A setup goal at release 1.0's rounded margin fails on release 1.0 itself: at least 0.0079 ns against the
       released 0.007874 ns, while the ECO revision signed off at 0.004916 ns on its configuration read.
     - high
     - No bound beyond sign-off's slack check. Setup and hold of both revisions are reported against release 1.0's,
       and the ECO's worst path keeps the base margin that it needs.
     - the README's targets; sign-off's slack check at both levels. In route-27 the ECO's worst path is the base's
       own (+2.509 ps against +2.583 ps).
   * - R2
     - The same recovery bounds in both configurations fail on the ECO alone, which adds about 30 cells and 4 um2.
     - high
     - Bounds in the base configuration only; the ECO configuration records the figures. Release 1.0 stays the
       signed-off release until 1.1 passes.
     - signoff/adamite_fld.toml and signoff/adamite_fld_eco.toml, goals
   * - R3
     - One clock offset for a memory cannot meet FF hold and keep SS setup on every input: the offset that its worst
       hold input needs grows about 1.55 times at SS and takes the setup of its other inputs (way 1, bank 1
       ``wd_in[1]`` had 44.1 ps in the ECO revision). The plan also started from 55 ps, while the SDC derates the
       memories' cell delays and not their checks.
     - high
     - The offset comes from the worst hold input at 50 ps plus 8 ps of uncertainty, scaled to SS by the tree path and
       capped by the worst setup input at SS. Inputs beyond the cap keep delay cells.
     - the tree stage's memory clock table (runs/cts-3.rst); the plan's Clocks section
   * - R4
     - A tree sized to just meet 60 ps at each leaf leaves the ECO no room: its two flops join frozen leaves, and the
       extra pin and wire take a leaf over the limit.
     - high
     - Every tree pin at most 55 ps at SS in the base, shown by the ECO revision's clock-tree check.
     - ``scripts/check_clock_tree.tcl`` on the ECO revision. Not met in route-27: the base's worst tree pin is
       58.2 ps at SS, and the ECO revision's 58.1 ps, within the 60 ps limit.
   * - R5
     - Ordering chains by clock leaf moves the chain ends, which are port registers, possibly into a gated subtree
       more than 30 ps from the mean; and the leaves do not exist yet when the chains are stitched.
     - medium
     - Only the inside of each chain is reordered, after the tree. The first and last flops stay on ungated leaves
       near the scan pins, within the port register window.
     - the tree stage's scan order (runs/cts-3.rst); ``scripts/check_port_skew.tcl``; the scan flush

Open weaknesses
---------------

These were found while writing the bench and the RTL. They are accepted for now and listed so that they are not lost.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 20

   * - #
     - case
     - severity
     - reason for no fix
     - covered by
   * - 18
     - The rotating way pointer is one per bank, so inserts into other sets of the bank move it. When a set holds four
       entries of equal age, a new session can still evict the newest of them, a weaker form of row 4.
     - low
     - A pointer per set would cost 512 two-bit fields in the entries or in flops. The case needs a full set of equal
       ages, which aging separates within one aging pass.
     - ``set_victim`` shows the pointer order when no other set is written
   * - 19
     - A packet sent from an endpoint to itself has two identical keys with the same orientation, so its window entry
       holds one key twice.
     - low
     - The rules still give one engine for it. Its reply is the same lookup, which matches key 1 of the entry, and the
       pair write puts the key into two ways of the set with the reply flag in the second. Such a session therefore
       takes two ways, and a table hit reports the reply flag only when the pair wrapped from way 3 to way 0.
     - ``race`` (two such tuples in each bank, one of them wrapping, with the engine checked behind the insert, from
       the window entry and after the table write)
   * - 20
     - An RTL assertion in the pending window (only a pending key is written) is masked only by the core's internal
       reset, which at power-up takes effect a few cycles after ``core_rst_n`` because of the hand-shake with the
       fabric side. A random-start simulation can trip it in those cycles, although nothing wrong is seen at the ports.
     - low
     - The RTL stays as frozen. A flag for the assertion in plain RTL is read by synthesis and changes the mapped
       netlist, although not its function, and a switch on ``SYNTHESIS`` is refused by the sign-off design check. The
       testbench instead holds the design's assertions off until the first core reset ends. That reset lasts at least
       its minimum length, so the internal reset has acted by then.
     - ``reset_core``, ``reset_fab`` and ``reset_both`` from a Verilator random start, seeds 9, 23 and 11

