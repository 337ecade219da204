cts-3: the clock tree, hold at the memories and the scan order, trials on release 1.0's placement
=================================================================================================

Release 1.0 ends with 3,224 HB4xp67 hold delay cells and a clock tree of about 1,490 cells, 730 of them BUFx24
(runs/breakdown-1.rst). We rebuilt release 1.0 from commit 0d9adc2 to its detailed placement on this machine, so
every trial below starts from the same ``5_2_place.odb`` as route-12, and ran the tree stage alone in trial folders
on four or two threads. Figures are from the tree stage's placement parasitics with the fitted clock wire, at SS for
setup and FF for hold, and are judged here before any routing.

Why the tree has so many BUFx24
-------------------------------

The tree builder splits ``core_clk`` into a net for the clock gates, which it treats as macros because each has a
tree of its own below it, and a net for the ungated registers, and it balances the two with delay buffers::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 107 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3194 sinks.
   [INFO CTS-0036]  inserted 13 delay buffers

Every one of the 107 gated nets then gets an H-tree of its own, and its root buffer and the buffers of its last level
(named ``clkbuf_N_M__f_``) are the root buffer of the command, BUFx24. A load counter's gate drives 12 registers in a
box of 6 by 13 um through three BUFx24, each last-level BUFx24 drives 6 to 13 registers, and a pending window
entry's 137 registers sit behind 17 of them. Of the 696 BUFx24 in the trial tree (t1), 272 are under the window's
gates, 192 under the load counters', 157 under the maintenance unit's and 43 in the ungated tree. ``-tree_buf
BUFx8`` (t2) changed only the middle levels. ``-root_buf BUFx8`` (t3) took the BUFx24 from 731 to 43 and the tree's
buffer area to about half, but the ungated branches were then balanced against slower gated ones and the flow's
slew mending had more to do:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - BUFx24 / BUFx12 / BUFx8
     - core_clk mean at SS (ps)
     - skew at SS / FF (ps)
     - worst tree pin at SS (ps)
   * - t1
     - release 1.0's tree stage
     - 731 / 143 / 188
     - 382.6
     - 66.4 / 46.8
     - 67.7
   * - t3
     - ``-root_buf BUFx8``
     - 43 / 142 / 917
     - 420.4
     - 145.7 / 75.8
     - 98.7

So the cause is the builder's use of one root buffer for all 107 gated trees, but a smaller root buffer alone is no
fix, because the builder then balances gated and ungated branches coarsely (as the tool notes warn) and the skew
doubles. We did not take t3.

Clock buffers sized down
------------------------

The tree builder's BUFx24 mostly drive 5 to 15 fF, so the tree stage now sizes every tree buffer down, from the
root, to the smallest size whose loads stay within 42 ps at SS in the estimate (13 ps under the 55 ps aimed for
after extraction). Gates and the dummy loads that the builder adds for balance keep their sizes. With BUFx4 as the
smallest size (e3), the gated branches came out slower than the rest. With BUFx8 as the smallest (e4), 710 of the 731
BUFx24 and 109 of the 143 BUFx12 went down, and the design area at the end of the stage fell by 196 um2 against e2.
The skew at SS rose by 15 ps and the mean insertion by 10 ps, while the skew at FF, which hold sees, fell.

.. list-table::
   :header-rows: 1

   * - end of the tree stage
     - BUFx24 / BUFx12 / BUFx8
     - core_clk mean at SS / FF (ps)
     - skew at SS / FF (ps)
     - hold cells
     - setup / hold WNS (ps)
     - design area (um2)
   * - e2
     - 731 / 143 / 188
     - 379.0 / 244.2
     - 66.0 / 46.0
     - 1,102
     - -0.8 / +2.8
     - 16,161
   * - e3, down to BUFx4
     - 21 / 69 / 438, 529 BUFx4
     - 405.5 / 247.2
     - 89.5 / 48.9
     - not run
     -
     -
   * - e4, down to BUFx8
     - 21 / 69 / 967
     - 389.4 / 239.9
     - 80.9 / 41.5
     - 1,048
     - -0.6 / +1.4
     - 15,965

(e3's figures are from the estimate right after the sizing, before its repair, which was not run.) The tree stage
takes e4's sizing. This takes the builder's surplus at its size, not at its cause, which is the builder's single root
buffer for all 107 gated trees; the aims of release 1.1 for insertion and skew need the tree planned anew, below.

A tree from the floorplan
-------------------------

We then wrote a tree builder of our own for these trials: leaves of at most 24 registers within 30 um, a small gate
driving its registers itself, a large one with leaf buffers of its own, levels above by halving the drivers across
the longer side of their box, every path with the same number of stages, and each driver sized for the smallest
buffer whose loads see 42 ps at SS. It took the tree from 1,063 buffers (t1) to 774 to 980, most of them BUFx4
and BUFx6f, with 28 to 52 BUFx24, but not to a better tree:

.. list-table::
   :header-rows: 1

   * - trial
     - drivers a level
     - tree buffers
     - core_clk mean at SS (ps)
     - skew at SS (ps)
     - worst tree pin at SS (ps)
   * - d1
     - 8
     - 980
     - 380.5
     - 113.7
     - 161.2
   * - d2
     - 12
     - 899
     - 386.4
     - 97.7
     - 161.2
   * - d3
     - 12, leaves of 32
     - 774
     - 384.4
     - 99.5
     - 161.2

Two things stopped it. The two sequencers' operation gates drive registers from y = 34 to 167 um (one group in every
way channel and in the band), so each needs a distribution of its own across the die behind the gate, and that made
those gated paths four or five stages deep and the whole tree as deep. And in the session that builds a tree, the
parasitic estimate of the new nets was wrong: a gate read 34.8 ps at its loads while the same database read back
gave 598 ps, and a size change of a driver later dropped the estimate of its nets again. Sizing in a second session
read the slews correctly, but the spread gated groups still broke the slew target. The builder is not part of the
flow. A tree that meets the aims of release 1.1 (250 ps mean, 40 ps skew) has to start from a trunk that takes the
spread gated groups into account, not from the builder's default or a plain halving.

Estimate before the repair
--------------------------

The tree stage mends slew by moving and splitting clock nets and then repairs setup and hold on the placement
estimate. The arrivals of some leaves were up to 53 ps off what the same database gives when read again, and the
repair worked on those. One ``estimate_parasitics -placement`` after the mending gives the figures of the database
read again, and the stage then ends met:

.. list-table::
   :header-rows: 1

   * - end of the tree stage
     - setup WNS / TNS
     - hold WNS / TNS
     - hold cells added
   * - release 1.0 (rebuilt)
     - -18.5 ps / -353.9 ps
     - -24.1 ps / -655.1 ps
     - 232
   * - with the estimate and the scan order (e1)
     - -0.8 ps / -1.6 ps
     - +2.8 ps / 0
     - 1,163

Release 1.0's stage left 2,898 hold endpoints to the repair after routing, which added the rest of its 3,224 delay
cells there.

Scan order by clock leaf
------------------------

Release 1.0's chains are stitched at global placement, before the tree, and 5,292 of their 8,014 hops cross from
one clock leaf to another. flow/scan_order.tcl orders the inside of each chain after the tree by leaf, with the ends
on ungated leaves within 15 ps of the mean arrival, nearest the scan pins:

.. list-table::
   :header-rows: 1

   * - on the same tree
     - without (control)
     - with the order
   * - hops crossing leaves
     - 5,292
     - 1,501
   * - SI pins under 10 ps of hold at FF before the repair
     - 1,950
     - 245
   * - hold cells whose output reaches an SI pin
     - 2,026
     - 247
   * - chain ends on gated leaves, of 34
     - 24
     - 0
   * - worst chain end against the mean arrival
     - +32.7 ps
     - 14.4 ps

The hop wire grows from 30.2 to 39.2 mm. Chains 12 to 15 have no ungated flop near the north edge in their strips (the
pending window's entries are gated), so their ends lie 44 to 53 um from the south edge, with 140 to 190 um of wire to
the scan pins. The scan flush passes on all 17 chains of the reordered database, and the floorplan and scan check
passes on it.

Memory clock offsets
--------------------

The SDC's 10% derate on the memories' typical-only views is on their cell delays and not on their checks: a hold
report into way 1, bank 1 at FF reads the check at the library's figure, with the uncertainty on top::

                          8.00  283.94   clock uncertainty
                         -5.77  278.17   clock reconvergence pessimism
                         50.00  328.17   library hold time

flow/memory_clock.tcl feeds a memory's clock buffer from a net higher up the tree where its inputs need hold (trial
e2, with e1's estimate and scan order). On release 1.0's tree the setup cap binds for all but the issued-counter
memory, whose write address needed 22.5 ps more hold at FF:

.. list-table::
   :header-rows: 1

   * - memory
     - worst hold at FF (ps)
     - worst setup at SS (ps)
     - need at SS (ps)
     - cap at SS (ps)
     - offset at SS (ps)
     - hold / setup after (ps)
   * - way 0, bank 0
     - -17.6
     - +30.9
     - 41.8
     - 25.9
     - 0
     - -17.6 / +30.9
   * - way 1, bank 0
     - -30.6
     - +16.5
     - 63.1
     - 11.5
     - 0
     - -30.6 / +16.5
   * - way 1, bank 1
     - -33.2
     - -25.7
     - 65.6
     - 0
     - 0
     - -33.2 / -25.7
   * - way 3, bank 1
     - -14.3
     - -41.8
     - 37.7
     - 0
     - 0
     - -14.3 / -41.8
   * - issued counters
     - -28.0
     - +68.4
     - 59.4
     - 63.4
     - 43.4
     - +3.3 / +28.5

The other five memories need no offset. The cap is set by the write-data inputs, which come from the sequencers'
registers behind their gates: those gated leaves arrive up to 70 ps after the memories in this tree (435 ps at SS for
the operation registers against 366 ps at the way 1, bank 1 memory), so their write data is both the longest and the
shortest path into the same memory. A tree that brings the gated leaves to the mean would free the offset. The stage
then added 1,102 hold cells instead of e1's 1,163.

Through global routing
----------------------

Route-13 (e2's tree stage) and route-14 (e4's) run the rest of the flow from the same placement in folders of their
own, on eight and four threads. At the end of the global-route stage, after its repair on global-route parasitics,
against release 1.0 rebuilt:

.. list-table::
   :header-rows: 1

   * - end of global route
     - setup WNS / TNS
     - hold WNS
     - hold cells added at global route
     - overflow
     - design area (um2)
   * - release 1.0 (rebuilt)
     - -6.3 ps / -34.9 ps
     - +10.0 ps
     - 321
     - 0
     - 16,949
   * - route-13
     - -3.8 ps / -5.3 ps
     - +10.0 ps
     - 52
     - 0
     - 16,743
   * - route-14
     - -1.2 ps / -2.4 ps
     - +10.0 ps
     - 36
     - 0
     - 16,549

What was not run
----------------

None of these trials was routed except e2 (route-13) and e4 (route-14). The builder's trials were not taken past the tree stage's
repair. Figures through the memories rest on their typical-only views and are estimates.
