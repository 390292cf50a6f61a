Design review
=============

The architecture plan was reviewed before any design work, from the requirements and the plan alone, by working concrete cases through it and recomputing its budgets. Only faults shown by a failing case were reported, and the plan was fixed before the specification was written. Cases S1 to S6 came from a second review of the same kind, made of the decisions that refine the plan for the specification. The table gives each case, its severity, the fix or the reason for none, and what covers it. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Banks 1 and 2 each read a line for tile 0 in one cycle. Tile 0's return arbiter takes bank 1, while bank 2 has already granted tile 5. Bank 2's single read register is overwritten, so tile 0's reorder entry never fills and its lane hangs, or the line goes to tile 5 under tile 0's tag. Stalling the bank in the same cycle would need about 680 ps across the spine.
     - high
     - Two-entry read data queue per bank. The bank grants only when registered state shows a free entry, and the return arbiter's registered grant pops the queue.
     - ``+test=gallop`` (two banks for one tile while a third waits), pipeline model (read data queue overflow, seen to fail on the variant with one read register)
   * - R2
     - A fill is taken while idle lanes still hold prefetched lines of the old array. Old line 0 is {2, 5, 9, 12} and new line 0 is {3, 4, 9, 20}, and leader 5 gives a false hit. A leader taken during a fill sees a half-written array, and a BIST start in mid-stream overwrites every bank.
     - high
     - Load interlock. Fill and BIST start only with every lane idle, every reorder entry returned and every credit home, all leader slots closed from the first fill beat to ``fill_last`` and during BIST, and every window, reorder buffer and prefetched line cleared.
     - ``+test=interlock`` (refill between streams, fill and BIST start during a join), message model (``no line read or held across a fill``, seen to fail on the variant that requests during ``clear``)
   * - R3
     - The phase ring counter and the divider were scan registers, so the phases followed chain data in shift. The ring had no reset on its own clock, so from 0000 no phase pulses and from 0110 two columns shift on one edge. Two ring outputs rested high when ``scan_clk`` stopped, so a ``test_mode`` change gave a column an extra edge. ``cfg_clk`` had no test mux, so the AXI registers' chain could not shift.
     - high
     - Two-bit Johnson counter set to 00 at every ``scan_clk`` edge while the synchronized ``test_mode`` is low, behind a synchronizer that ``test_mode`` low clears, four clock-gated phases that rest low, counter and divider kept out of scan, and a test mux after the divider.
     - ``scripts/check_scan_shift.py`` (a pattern through every chain of a netlist), ``scripts/check_phase_offsets.py`` (every corner on the routed top), ``scripts/check_x_reset.py`` (no unknown clock or control output after reset)
   * - R4
     - ``rst_n`` falls between edges while ``leader_valid`` and a registered ``leader_ready`` are both high. The sender counts a transfer that the cleared register has lost, and the fill and AXI ports behave alike. ``cfg_rst_n`` alone in mid-stream resets the follower count under a running lane.
     - medium
     - Port ready and valid outputs are forced low by the asynchronously asserted reset of their domain. Lanes latch the count and enable at a stream's first leader and hold them to its end record.
     - ``+test=reset`` (each reset alone in mid-traffic, and a fill and leaders offered in the first cycle after it)
   * - R5
     - With 16,384 followers, line 4,096 has no row in an 8-bit ``req_row``. A leader above the last follower gallops, its requests alias to rows 0 and 1, and their small coordinates load the window at the wrong line.
     - medium
     - 13-bit line index in the lane. A line with no valid entry, or at 4,096 and above, is formed locally without a request (as refined by S4).
     - ``+test=limits`` (full array with leaders past the last follower)
   * - R6
     - At a stream end or a gallop decision, an entry whose line is still in flight is freed and given to a new request. The late line fills it, and the next stream's first leaders give wrong tuples.
     - medium
     - An entry is freed only after its line returns. Entries no longer needed are marked to be dropped on return.
     - message model (``ownership`` and ``order``, seen to fail on the variants that free entries early), ``+test=gallop``, ``+test=random``
   * - R7
     - Every stream restarted with a full miss on line 0. With all sixteen lanes ending together the first compares come 7 to 22 cycles later, so 256-leader streams give 14.8 to 15.6 leaders per cycle.
     - medium
     - Lines 0 to 3 of the next stream are fetched ahead of its first leader into entries of their own (see S1).
     - ``+test=workload`` (``FIGURE leaders_per_cycle`` over long streams, and short back-to-back streams)
   * - R8
     - Both lanes of tile 2 miss in one cycle, on banks 5 and 9 with no other requester. The tile's single request port sends the second request a cycle later, and its line is compared in cycle 8.
     - medium
     - None to the port count, which the 8-by-16 crossbar fixes. The 7-cycle bound is stated for a miss that meets no other request at its bank or its tile's ports, and the tile alternates its lanes.
     - ``+test=gallop`` (every lane checked against the 7-cycle bound, ``FIGURE miss_latency_cycles`` and ``FIGURE contended_miss_latency_cycles``), pipeline model (exact uncontended latency)
   * - R9
     - About 2,200 wires cross the spine's middle. M6 over the macros less straps and M4 in 23 um bands, after the router's 25% reduction, give about 1,980 tracks. A single 16:1 return select per tile would need about 3,200.
     - medium
     - Return select split into west and east halves, bands of at least 30 um derived from the middle cut, spine about 150 um, die about 490 by 326 um.
     - ``scripts/check_spine.py`` (global routes across the middle cut against its tracks), ``scripts/check_floorplan.py``
   * - R10
     - Assigning top registers to phases by column gives about 1,850, 1,030, 1,030 and 1,575 registers, and the AXI registers none, so one chain per phase spreads 1.8 to 1 against the 5% limit.
     - medium
     - Leader and tuple slot registers take their lane's tile phase and banks their column's, and the fill and AXI registers are split so the four groups match.
     - ``scripts/check_chain_balance.py`` and ``scripts/check_floorplan.py`` (chain lengths within 5% at each level)
   * - R11
     - A 250 MHz clock at the test bump cannot give phases 1.0 ns apart within 100 ps at every corner without a delay line, whose delay changes by about two between SS and FF.
     - medium
     - The test bump carries a 1 GHz reference, and each phase is a 250 MHz clock offset by one reference period. The test clock requirement is stated for integration.
     - ``scripts/check_phase_offsets.py`` (phase offsets within 100 ps at every corner on the routed top)
   * - S1
     - ``leader_last`` enters the leader FIFO while the stream still needs a gallop. The four lines fetched for the next stream hold reorder entries that are freed only when the next stream starts, the gallop cannot get its entries, and the current stream never reaches its end record.
     - high
     - Entries 8 to 11 are reserved for lines 0 to 3 of the next stream, and entries 0 to 7 serve the current stream alone. The reserved entries are requested as soon as they are free, and the current stream's requests go first while its queue holds fewer than six lines.
     - message model (deadlock, seen on the variant that puts next-stream lines in the ring, and ``next stream region``), ``+test=workload``, ``+test=gallop``
   * - S2
     - The cluster is idle. ``fill_valid`` and a stream's first leader arrive in one cycle. The interlock sees every lane idle and grants the fill, the leader slot sees no load and takes the leader, and the stream compares against a half-written array.
     - high
     - Streams are counted as open from the handshake of their first leader at the top's leader port. A pending load refuses new streams, and a fill and a leader are never taken on one edge.
     - ``+test=interlock`` (fill offered in the same cycle as a first leader)
   * - S3
     - Stream A runs with a count of 8. Its ``leader_last`` enters the FIFO and lines 0 to 3 are built for stream B with that count, so lines 2 and 3 are formed locally as invalid. The count is then written to 16, and stream B misses followers 8 to 15.
     - high
     - Lines 0 to 3 are always requested, and their validity is applied at compare time from the count latched at stream B's first leader.
     - ``+test=limits`` (count changed between streams without a refill)
   * - S4
     - Padding beyond the count with 0xFFFFFFFF gives a false hit for a leader of 0xFFFFFFFF. With a count of 6, the rule that forms the count's last line locally drops followers 4 and 5.
     - high
     - A valid bit per entry, and a request for every line that has a valid entry.
     - ``+test=limits`` (all-ones leader against a count of 5, last follower made invalid by the count)
   * - S5
     - ``rst_n`` falls 100 ps after an edge of ``clk``. The synchronizer output, asserted asynchronously, reaches the synchronous reset inputs of running lanes within the cycle, so their registers take the reset in different cycles or go metastable, on a path that timing does not check.
     - medium
     - The configuration logic reset is synchronized on both edges. The core logic reset is asserted asynchronously and released on ``clk``, and every unit registers it again on its own phase before it reaches a synchronous reset input. The asynchronously asserted port enable forces port ready and valid low.
     - ``+test=reset``, the clock-domain crossing check of sign-off
   * - S6
     - A stream arrives on a lane whose enable is 0. The plan does not say whether its slot refuses the leaders and hangs the sender, or takes them, nor whether lines, hits or an end record follow.
     - low
     - A disabled lane takes and discards the stream's leaders, requests no line for it, sends no hit and still sends the end record.
     - ``+test=limits`` (disabled lanes take and discard their streams)

Two changes made during the design touch the architecture and have not had such a review: the lines of the next stream are requested as soon as their entries are free rather than after ``leader_last``, and each lane presents its requests from an offer register, with a slide from the return register that keeps the 7-cycle bound.

A third change came after RTL freeze from a failing bench run, not from a review. A lane started a gallop only in a cycle in which the next line was missing, so a lane alone, whose returns keep pace with its slides, scanned line by line (``+test=gallop_alone``: 1,004 requests and 2,008 cycles to a leader in line 1,000). After the eighth slide past the leader the window now holds while its new last line is compared, and the gallop starts in the next cycle whatever the returns do, as the Gallop section of the specification states. The tile testbench checks every probe of every round at the tile's request port against the reference model, and ``+test=gallop,gallop_alone`` checks the hit and the time against the specification's bound on the cluster.
