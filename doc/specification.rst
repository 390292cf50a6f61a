Sumner-SJU specification
========================

Sumner-SJU is the sparse stream join cluster of the sparse attention and convolution accelerator. It intersects sorted streams of 32-bit leader coordinates with one common array of sorted 32-bit follower coordinates, and reports every match as a tuple that holds the leader's index in its stream and the follower's index in the array. The cluster has sixteen join lanes, two in each of eight join tiles, around a top level that keeps the follower array in sixteen SRAM banks. A lane resolves one leader per cycle while the leader's match lies in the lane's window, so the cluster resolves 16 leaders per cycle. At 4 bytes a leader and a 714 ps cycle (1.4 GHz) that is 89.6 GB/s, the rate of two HBM4 pseudo-channels at 11.2 Gb/s, which is what sets the clock. The chip holds twelve clusters. The design is written in SystemVerilog and implemented in ASAP7.

Function
--------

Streams
~~~~~~~

Lane *i* (0 to 15) owns slot *i* of the leader port and slot *i* of the tuple port, and sits in tile *i*/2 as that tile's lane *i* mod 2. A stream is a sequence of leaders in one slot, ended by the leader that carries ``leader_last``, so a stream has at least one leader. The leaders of a stream are numbered from 0 in the order in which they are taken. This number is the leader index, kept modulo 2\ :sup:`18`.

For every stream a lane sends its hit tuples in leader order and then one end record, all in its own tuple slot. A slot carries one 32-bit record per beat.

.. list-table:: Tuple slot formats
   :header-rows: 1
   :widths: 18 12 35 35

   * - Record
     - ``tuple_last``
     - Bits 31:14
     - Bits 13:0
   * - hit
     - 0
     - leader index
     - follower index
   * - end record
     - 1
     - number of leaders in the stream, modulo 2\ :sup:`18`
     - 0

Follower array
~~~~~~~~~~~~~~

The array holds follower coordinates *f*\ [*i*] for follower index *i* from 0 to 16,383. Follower line *n* (0 to 4,095) holds *f*\ [4\ *n*] to *f*\ [4\ *n*\ +3], with coordinate *k* of the line in bits [32\ *k*\ +31:32\ *k*] of the 128-bit line. The array is written through the fill port and is kept across streams.

The follower count *C* (0 to 16,384) is set in the register ``FOLLOWER_COUNT``. Entry *i* is valid when *i* < *C*. An invalid entry never matches and compares as larger than any coordinate. Validity is carried as a bit per entry, not as a padding value, because a padding value of 0xFFFFFFFF would match a leader of 0xFFFFFFFF.

Forward-only search
~~~~~~~~~~~~~~~~~~~

A lane computes exactly the following for each stream. The leaders are *x*\ :sub:`0` to *x*\ :sub:`m-1`, and *C* and the lane enable *E* are the values latched when *x*\ :sub:`0` reaches the lane. The position *P* is a line index.

.. code-block:: text

   P = 0
   for j = 0 .. m-1
       L = the least n with P <= n <= 4095 such that 4n+3 >= C or f[4n+3] >= x[j],
           or 4095 if there is none
       P = L
       if E = 1 and some k in 0..3 has 4L+k < C and f[4L+k] = x[j]
           send the hit {j mod 2^18, 4L+k} for the least such k
   send the end record {m mod 2^18, 0}

For strictly increasing leaders and followers this is the sorted intersection, so every coordinate present in both is reported once, in leader order. Leaders need not increase, and the result is then still this definition. The position never moves back, so a leader that is smaller than an earlier one is compared only with line *P* and the lines after it, and the hardware masks window lines below *P* to keep to that. The valid followers must not decrease. For a follower array that decreases somewhere the result is not defined, because the gallop (see Gallop below) may then pass the line at which the search stops.

Lane enable and latched values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit *i* of ``LANE_ENABLE`` enables lane *i*. A lane latches the follower count and its enable when the first leader of a stream reaches it, and holds both until it sends that stream's end record. Register writes therefore never change a stream in progress. A lane whose latched enable is 0 takes and discards one leader of the stream per cycle, requests no line, sends no hit and still sends the end record with the leaders counted.

Units and levels
----------------

The design has two levels. The tile ``sju_tile`` is hardened once and placed eight times as ``u_tile0`` to ``u_tile7``. Tiles 0 to 3 form the upper row from west to east and tiles 4 to 7 the lower row, mirrored about the X axis, so tiles *k* and *k*\ +4 stand in column *k*. The top ``sju_cluster`` holds the tiles, the sixteen SRAM macros and the common logic. The cell figures in the table are the plan's estimates. The synthesized counts are given under Sizes and margins.

.. list-table:: Units
   :header-rows: 1
   :widths: 26 8 50 16

   * - Module
     - Level
     - Function
     - Cells (plan)
   * - ``sju_lane``, ``sju_lane_compare`` (2 per tile)
     - tile
     - leader FIFO, 16-entry window with four probe ports, compare-and-advance, gallop control, 12-entry reorder buffer, tuple FIFO
     - 16,500 each
   * - ``sju_tile``
     - tile
     - port registers, request merge with one credit per bank, return steering by tag, lane clock gates
     - 3,000
   * - ``sju_bank``, ``sju_bank_arbiter``, ``sju_bank_queue`` (16)
     - top
     - one SRAM behind ``sju_sram_256x128``, eight request slots, round-robin arbiter, two-entry read data queue, BIST compare
     - 1,000 each
   * - ``sju_return_port``, ``sju_return_arbiter``, ``sju_return_half`` (8)
     - top
     - per tile, a round-robin return arbiter over the sixteen banks and a registered-select line choice split into west and east halves
     - 9,000
   * - ``sju_leader_dist``, ``sju_leader_slot``, ``sju_skid_buffer``
     - top
     - leader port registers, one slot per lane, stream tracking and flow control
     - 4,000
   * - ``sju_fill``
     - top
     - fill port register, writes two lines per beat into one bank pair
     - 1,500
   * - ``sju_tuple_collect``, ``sju_tuple_slot``
     - top
     - an output register and a skid entry per lane into the tuple port
     - 5,000
   * - ``sju_axi_regs``, ``sju_counters``, ``sju_event_counter``
     - top
     - AXI4-Lite configuration, status and BIST results on ``cfg_clk``, event counters on ``clk``
     - 2,000
   * - ``sju_bist``
     - top
     - March C- on all sixteen banks in parallel
     - 1,500
   * - ``sju_clock_reset``, ``sju_interlock``, ``sju_tile_config``
     - top
     - ``cfg_clk`` divider, reset synchronizers, scan phase generator, test clock selection, load interlock, per-tile copies of the configuration
     - 600

The banks, the return ports and the fill unit form ``sju_memory``. Kit cells and the SRAM are used only behind the wrappers ``sju_sram_256x128``, ``sju_clock_gate``, ``sju_clock_buffer`` and ``sju_clock_mux``, and the synchronizers are ``sju_sync``, ``sju_reset_sync``, ``sju_port_gate`` and ``sju_clear_sync``. ``sju_fifo`` is the register FIFO of the lanes, and ``sju_pkg`` holds the common parameters. The totals are about 38,000 cells a tile and 37,000 for the top. ``LANES_PER_TILE`` is 2. It may be set to 1 if trial synthesis gives a tile of about 38,000 cells with one lane, which halves the throughput. The port widths then stay as they are, and the unused slots are tied off with their ``leader_ready`` and ``tuple_valid`` held low.

Lane operation
--------------

Leaders and records
~~~~~~~~~~~~~~~~~~~

A tile registers each lane's leader slot at its port and passes the leader into the lane's leader FIFO of eight entries, which feeds a head register. The tile's ``leader_ready`` is a register that stays high while fewer than seven leaders are counted in the FIFO. The count sees a taken leader one cycle late, so the FIFO always has room for the leader in the port register. A lane's records pass through a one-cycle record stage into a tuple FIFO of four entries, and from there into the tile's tuple port register and a spare register behind it. The compare runs only while the record stage and the tuple FIFO together hold fewer than four records, so a receiver that holds ``tuple_ready`` low stalls the lane without losing a record.

Stream start
~~~~~~~~~~~~

A stream starts when its first leader reaches the head register, the lane has sent the previous stream's end record into its record stage, ``clear`` is low and, for an enabled lane, lines 0 to 3 of the array are present in reorder entries 8 to 11. The start takes one cycle in which nothing is compared. In it the lane latches the follower count and its enable from the tile's configuration registers, sets *P* to 0, loads lines 0 to 3 into the window and frees entries 8 to 11. When the last leader of a stream has been resolved or discarded, the lane closes the stream, releases its reorder queue and writes the end record into the record stage in the next cycle.

Window and probes
~~~~~~~~~~~~~~~~~

The window holds four lines from a base line index, and an offset from 0 to 4 holds the position *P* relative to the base. Window lines below the offset are masked. Each cycle, four range probes compare the head leader with entry 3 of each unmasked window line, and the first line whose entry 3 is invalid or not smaller than the leader, or that is line 4,095, is selected. Four equality probes per line compare the leader with every valid entry, and the lowest matching entry of the selected line gives the hit. The leader is resolved in that cycle and the offset moves to the selected line. This compare-and-advance step closes in one cycle and is the tile's critical path. When no line is selected, the leader lies beyond the window, the offset becomes 4 and the leader waits at the head.

Slide and prefetch
~~~~~~~~~~~~~~~~~~

The window slides forward by one line when the offset is above 0 and the next line is ready: returned into the head of the current stream's reorder queue, returning into that entry in this cycle, or formed locally. A slide can happen in the same cycle as a compare. The lane keeps requesting up to eight lines that follow the window into its reorder queue, so a stream whose followers are about as dense as its leaders runs without a stall.

Gallop
~~~~~~

A leader that stays beyond the window for eight slides in a row, while the window's base lies more than eleven lines below the last line that the count allows, starts a gallop. That last line is line *C* div 4, or line 4,095 for a count of 16,384. After the eighth such slide the window holds still while its new last line is compared, and a leader that passes that line too starts the gallop in the next cycle, whether or not the next line has returned. The rule therefore holds whatever the timing of the returns, for a lane alone as for lanes that share the banks. The search interval runs from the window's last line, its low end, to that last line of the count, its high end. Its span is the high end less the low end.

#. Each round sends up to four line requests at one step apart from the low end, and only for lines below the high end. The first step is 5 lines. After a round that sent four probes, all below the leader, the step grows to four times the last step plus one (21, 85, 341 and 1,365 lines), and the next round uses the grown step if it is smaller than the span that the round left.
#. When all probes of a round have returned, the first probe whose entry 3 is not smaller than the leader becomes the high end, and the probe before it, or the old low end for the first probe, the low end. The span is then the round's step. When every probe lies below the leader, the last probe becomes the low end.
#. Once a round has bounded the interval or sent fewer than four probes, or the grown step is not smaller than the span that the last round left, each round uses the narrow step: 13 times the span divided by 64, rounded down, with bit 0 set (69 for a span of 341, 15 for 69, 1 for 9).
#. When the span is eight lines or fewer, the lane continues with ordinary slides from the low end: the window holds the low end and the three lines below it, all masked, and the next line to slide in is the low end plus one.

For a lane alone on idle banks the specification bounds the time of a gallop from the figures under Miss latency: the lane sends at most one request every second cycle and the tile's request port may add one cycle more, so the four probes of a round go out within 9 cycles of the round's step; the last returns 7 cycles after it was chosen, and the decision and the next step take 3 cycles, so a round lasts at most 20 cycles. The eight slides before the gallop and the compare after them take at most 40 cycles from the leader's entry at the leader port, with lines 0 to 3 already fetched, and each line slid in after the gallop at most 4 cycles, with 7 more for the last line's miss and the tuple port. At the tile's ports a round's first probe, and after the last round the first line of the slides, reaches the request port 7 cycles after the last line of the round before has reached the return port, when no other line of the queue is out: 2 cycles to the compare, 3 for the decision and the next step, and 2 for the offer and the request port. A leader reached by *R* rounds and *S* slides after the gallop therefore reaches the tuple port at most 47 + 20\ *R* + 4\ *S* cycles after it enters the leader port. A leader in line *L* that is reached by slides alone, without a gallop, reaches the tuple port at most 47 + 4(*L* - 11) cycles after it enters the leader port when *L* is above 11, and at most 47 cycles after when *L* is 11 or less. A leader in line 1,000 of a full array of coordinates 3\ *i* + 1 takes 7 rounds of 28 probes and 2 slides, within 195 cycles, where a scan of every line takes about 2,000.

Every step is odd, so the four probes of a round fall in four different banks. Probe lines stay in the reorder queue only until the round is decided, and are then dropped. The gallop finds the same line as the forward-only search when the valid followers do not decrease, because entry 3 then grows with the line index. For a follower array that decreases somewhere, the gallop can pass a line at which the forward-only search stops, so the result is only defined for non-decreasing follower arrays.

Lines beyond the array
~~~~~~~~~~~~~~~~~~~~~~

The lane keeps a 13-bit line index. A line with no valid entry is never requested, and the lane forms it locally with every entry invalid. Every line that has at least one valid entry is requested, and its invalid entries are masked at compare time. The count allows at most 4,096 lines, so no request can go past row 255 of a bank or alias onto row 0.

Reorder buffer
~~~~~~~~~~~~~~

Lines return out of order under bank conflicts, so each lane keeps a reorder buffer of twelve 128-bit entries. The tag of a request is {lane, entry}, and the returned line is written into exactly the tagged entry. Each entry is free, pending, returned or dropped.

* Entries 0 to 7 form the current stream's reorder queue, a ring used for prefetch and gallop. An entry is allocated at the ring's tail when its request is sent, filled when its line returns, and freed at the ring's head when its line enters the window.
* At a gallop decision, at the start of a gallop and at the end of a stream, every entry of the ring is released. A returned entry is freed at once. A pending entry is marked as dropped and is freed only when its line returns. The ring's tail waits at a dropped entry, so an entry is reused only after its line is back and always in ring order, and a late line never fills an entry that a new request has taken.
* Entries 8 to 11 hold lines 0 to 3 for the next stream. The lane requests them whenever they are free and ``clear`` is low, that is after reset, after ``clear`` falls and as soon as a stream has loaded them into its window. This is earlier than the entry of ``leader_last`` into the leader FIFO and gives the same lines, because the array cannot change while a stream is open. While the current stream has fewer than six lines in its queue, or is galloping, its own requests go first.
* Lines 0 to 3 are always requested, whatever the count. Their validity is applied at compare time with the count latched at the next stream's first leader, so a count written between streams takes effect.
* A lane never sends a request without a free entry, so a returned line is never refused and the crossbar cannot stall on a full buffer.

Because the next stream has entries of its own, its lines never take an entry that the current stream needs to finish, and a stream that follows one whose queue has reached six lines starts without a full miss. A stream that needs a new line every one or two leaders never has six lines in its queue, because a lane sends at most one request every second cycle. Lines 0 to 3 are then requested when that stream ends, and the next stream waits for them. A disabled stream leaves entries 8 to 11 as they are, so the next stream finds them returned.

Protocol rules
~~~~~~~~~~~~~~

The request, credit and return protocol was model-checked at small sizes, as recorded in the Protocol model document. The rules below were fixed for the models and hold in the design.

* No request is sent while ``clear`` is high, so no read happens during a fill or BIST run.
* ``lane_busy`` stays high while any entry of either region waits for its line, and also while a request sits in the tile's request register. The load interlock waits for every ``lane_busy`` to be low and for the memory to be idle.
* A bank's read data queue is first in, first out, and a bank offers only its head to the return ports.
* A ``req_credit`` pulse for a bank whose credit the tile already holds, and a returned line whose tag names an entry that is not waiting, are protocol errors. The testbench asserts on both.

The message model frees a dropped entry only when it reaches the ring's head. The lane instead moves the ring's head to its tail when it releases the ring, frees each dropped entry when its line returns, and lets the tail wait at a dropped entry. Both forms reuse an entry only after its line is back and allocate in ring order, but the form in the lane is not the one the model checked. The models cover two or three tiles and two banks, not the full cluster, and leave out the window, the compare and the line contents (Protocol model, section What the models leave out).

Tile request port
~~~~~~~~~~~~~~~~~

A tile sends at most one line request per cycle and alternates between its lanes when both can send. It keeps one credit per bank, spends it when it sends a request to that bank and gets it back with the bank's ``req_credit`` pulse. A lane's request is eligible only when the tile holds the credit of its bank, so each bank holds at most one request per tile. The lane clock is gated off when the lane has no open stream, no leader, no record, no request to make and no line in flight.

Memory and crossbar
-------------------

Line interleave
~~~~~~~~~~~~~~~

Follower line *n* lies in bank *n* mod 16 at row *n* div 16. Sixteen banks of 256 rows hold the 4,096 lines. Each bank is one ``fakeram_256x128`` macro behind the wrapper ``sju_sram_256x128``. The kit's behavioural model ORs written data into the old word, so simulation uses the project's own model of the macro, which overwrites.

Requests, credits and returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has one request slot per tile, written from the tile's request register, and a round-robin arbiter that grants one slot per cycle, starting after the slot granted last. A grant sends the row to the SRAM in the same cycle and a one-cycle ``req_credit`` pulse to the slot's tile in the next. Each bank has a two-entry read data queue and grants only when its registered state shows that an entry will be free when the data arrive, that is when the entries held, plus the read in flight, less the entry that a registered return select takes in this cycle, come to at most one. A line that waits for its tile's return port is therefore never overwritten, and no stall has to cross the spine within a cycle. Fill writes and BIST take the SRAM inputs ahead of the arbiter, which then grants nothing.

Each tile has a return port in the top with a round-robin arbiter over the sixteen banks. Every bank tells the arbiters, one cycle ahead, whose line will be at the head of its queue, so the line select is driven from a register. The select is split into a west half (banks 0 to 7) and an east half (banks 8 to 15), each a registered 8:1 choice, and the two halves are joined by an OR at the port, so each tile's return bus carries one line across the middle of the spine. The registered select also pops the head of the chosen bank's queue.

Miss latency
~~~~~~~~~~~~

A line that meets no other request at its bank or at its tile's request and return ports is compared seven cycles after the lane decides to request it. Each stage below takes one cycle, and no stage can be added within the bound. At the memory's boundary a request seen in cycle *N* returns in cycle *N*\ +3.

.. list-table:: Uncontended line request
   :header-rows: 1
   :widths: 10 70 20

   * - Cycle
     - Stage
     - Level
   * - 0
     - the lane chooses the request from registered state and writes it into its offer register
     - tile
   * - 1
     - the tile's request merge writes the request into the request port register
     - tile
   * - 2
     - the request crosses the spine into the bank's slot register
     - top
   * - 3
     - the bank arbiter grants, and the address and enable are driven into the SRAM, which takes them at the end of the cycle
     - top
   * - 4
     - the SRAM read lands in the read data queue, the credit pulse goes to the tile, and the return arbiter's choice is registered
     - top
   * - 5
     - the registered select drives the line across the spine into the tile's return port register
     - top
   * - 6
     - the line is written into the reorder buffer and, when it is the line that the window takes next, slides into the window from the return register in the same cycle
     - tile
   * - 7
     - the compare uses the new line
     - tile

The offer register keeps the lane's state off the request merge, and the slide from the return register wins back its cycle. The same bypass serves lines 0 to 3 at a stream start, which may take place in the cycle in which the last of them returns. A lane makes no new offer in the cycle after one is taken, so a lane alone sends at most one request every second cycle, and the two lanes of a tile together can fill every cycle. Contention adds waiting cycles at three places: one cycle at the tile's request port when both lanes request in one cycle, one cycle at a bank for each grant that goes ahead of the request, and one cycle at a tile's return port for each line that goes ahead of it. A line at the head of a bank's queue waits for its own tile, and the lines behind it wait too. The testbench reports the uncontended and the contended latency.

Fill
~~~~

The fill port writes two lines per beat. Beat *k*, counted from the first beat after the fill is granted, writes ``fill_data[127:0]`` as line 2\ *k* and ``fill_data[255:128]`` as line 2\ *k*\ +1, that is banks 2\ *k* mod 16 and 2\ *k*\ +1 mod 16 at row *k* div 8. A full array takes 2,048 beats, and a longer fill wraps to line 0. The beat that carries ``fill_last`` ends the fill, and ``fill_ready`` then stays low until the next fill is granted. Lines that a fill does not reach keep their contents. A beat is registered in the fill unit and written into its bank pair in the next cycle, through the bank's own SRAM input path, so every SRAM input has one driver.

Load interlock
~~~~~~~~~~~~~~

One interlock in the top orders fills, BIST runs and joins, so that no lane ever compares against a half-written or stale array. A leader slot counts as open from the handshake of a stream's first leader at the top's leader port until the end record of every stream that it has taken has left the top's tuple port. A slot takes the first leader of a new stream while at most 59 of its end records are still owed.

#. A fill offered at the fill port, or a BIST start, makes a load pending. From then on no slot takes the first leader of a new stream. A stream whose first leader has been taken goes on taking leaders up to its ``leader_last``, and every open stream runs to its end record.
#. A fill that is withdrawn while a leader slot is open, with no BIST start pending, is no longer waited for, and the slots take new streams again. A fill that is withdrawn while no slot is open may still be waited for, and always is once ``fill_ready`` has risen. Such a fill must then be sent, because the slots take no new stream until a fill ending with ``fill_last`` has been taken.
#. When no slot is open, no lane is busy and the memory is idle, for four consecutive cycles, the interlock raises ``clear`` to every tile for four cycles. Every lane empties its window, its reorder buffer and its prefetched lines.
#. With ``clear`` still high, the interlock grants the fill until the ``fill_last`` beat has been written, or runs BIST until it has finished.
#. ``clear`` falls and the lanes fetch lines 0 to 3 again. Four cycles later the slots take new streams, unless a further fill or BIST start is pending by then. The interlock then goes on to step 3 for that load, and the slots stay closed between the two loads.

A fill has priority over a BIST start that is pending at the same time, and the BIST run follows the fill. A BIST start written while a run is pending joins it, and one written while a run is in progress gives one further run. A fill and a leader are never taken on one edge.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 40 12 28

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk``
     - input port
     - 714 ps
     - every register and SRAM in functional and BIST operation
   * - ``cfg_clk``
     - ``clk`` divided by 2 in the clock unit, created on the clock buffer after the divider register
     - 1,428 ps
     - the AXI4-Lite registers, and the output port ``cfg_clk``
   * - ``scan_clk``
     - test port, the 1 GHz shift reference
     - 1.0 ns
     - the scan phase generator only
   * - ``shift_clk0`` to ``shift_clk3``
     - four clock gates on ``scan_clk``, enabled in turn by a two-bit Johnson counter
     - 4.0 ns, rising at 0, 1, 2 and 3 ns
     - phase *k* clocks tiles *k* and *k*\ +4 and the top registers of phase *k*, in shift and capture

``cfg_clk`` is synchronous to ``clk`` and rises on every second edge of it, so ``clk`` and ``cfg_clk`` form one clock group. Every path between them is a single register-to-register transfer, timed over one ``clk`` period without a synchronizer or timing exception. Start and clear bits written over AXI4-Lite last one ``cfg_clk`` cycle, and the core acts on their rising edge only. The clock unit drives four clock groups. Group *k* is ``clk`` in functional and BIST operation and ``shift_clk``\ *k* in the test modes, selected by one ``sju_clock_mux`` per group, and clocks tiles *k* and *k*\ +4, banks 4\ *k* to 4\ *k*\ +3 and the top registers assigned to phase *k*. One further mux after the divider gives the AXI registers phase 2 in the test modes. ``test_mode`` changes only while ``clk`` and ``scan_clk`` are stopped low and ``cfg_clk`` is low, when both inputs of every mux are low, so no switch makes an edge.

The shift phases are set by the reference period and not by delay cells, because a delay line changes by about a factor of two between SS and FF and could not hold 1.0 ns within 100 ps. ``test_mode`` is synchronized onto ``scan_clk`` with two registers (``sju_clear_sync``), which are cleared asynchronously while ``test_mode`` is low, because ``scan_clk`` is stopped whenever ``test_mode`` changes. The Johnson counter steps through 00, 01, 11 and 10, which enable phases 0, 1, 2 and 3, has no illegal state and is set to 00 at every ``scan_clk`` edge at which the synchronized ``test_mode`` is low. On every entry to a test mode, the first after power-up included, phase *k* therefore first rises at the (3+\ *k*)\ th rising edge of ``scan_clk``. Each phase is the output of a clock gate, so every phase rests low whenever ``scan_clk`` is stopped low. The test enable of these four gates is tied low, because ``scan_en`` would otherwise open every phase at once. The four phase trees are built alike, so their routed offsets differ only by tree mismatch. Lanes are clock-gated when idle by ICG cells behind ``sju_clock_gate``, whose test enable is ``scan_en``.

Resets
~~~~~~

The core domain has the reset ``rst_n`` and the configuration domain ``cfg_rst_n``. Each is asserted asynchronously and released synchronously, and each is used in two ways.

* A synchronizer with asynchronous clear gives the domain's ``port_enable``, which falls as soon as the reset is asserted and rises two edges after the synchronized logic reset is released. Its only use is to force the domain's port ``ready`` and ``valid`` outputs low, so no transfer is taken in the cycle in which a reset arrives, nor while the logic behind the port is in reset. The core domain has two, one for the leader and fill ports on the west edge and one for the tuple port on the east edge.
* A second synchronizer gives the logic reset. In the core domain (``sju_reset_sync``) it is asserted asynchronously with ``rst_n`` and released at the second ``clk`` edge after ``rst_n`` rises. In the configuration domain both edges are synchronized. Every other register has a synchronous reset or none, because no ASAP7 scan cell has an asynchronous one.

The logic behind a port counts a transfer only when the port itself shows ``ready`` and ``valid``, that is through the gated signals, so it never takes a transfer that the port refuses in the cycles between the release of its logic reset and the rise of ``port_enable``.

The core logic reset passes one further register in each unit on the unit's own phase, so no reset net spans the die and the asynchronous assertion reaches no synchronous reset input directly. A tile receives its reset from a top register and registers it once more. The first of these registers may sample the assertion one edge late, and the following edges reset every unit. A reset that is low across a single ``clk`` edge keeps the logic reset low at that edge and the two after it, so the top units, which register it once, and the tiles, which register it twice, are all in reset at one common edge, and no leader or record from before the reset survives. The release edges at the ports are given in the Sumner-SJU interface, section Reset at the ports. The configuration logic reset is synchronized on ``clk`` with four registers and then passes one register on ``cfg_clk``. It is taken from ``clk`` because the ``cfg_clk`` divider is held, and ``cfg_clk`` stays low, while both resets are asserted together, which gives ``cfg_clk`` a known phase at power-up. A reset of either domain alone leaves ``cfg_clk`` running. The configuration ``port_enable`` comes from a chain of four registers on ``cfg_clk`` (``sju_port_gate``), all cleared asynchronously, because ``cfg_clk`` is stopped while both resets are low and a chain with plain stages would keep a stale value. It is released on ``cfg_clk``, so the AXI4-Lite port is timed from ``cfg_clk`` alone.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 32 22 32

   * - Reset
     - Cleared
     - Ports closed
     - Kept
   * - ``rst_n``
     - lanes, tiles, the banks' slots and queues, the interlock, the BIST controller and its results, the counters
     - leader, fill and tuple
     - the AXI4-Lite registers, ``cfg_clk`` and the array contents in the SRAMs
   * - ``cfg_rst_n``
     - ``LANE_ENABLE`` and ``FOLLOWER_COUNT``, to their reset values
     - AXI4-Lite
     - the core and every open stream, whose lanes hold their latched count and enable

A core reset in the middle of a fill leaves the array partly written. A lane's first stream after a core reset sees whatever the array then holds, so the array must be filled again after a reset that interrupted a fill or a BIST run.

Modes
~~~~~

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Register clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``cfg_clk``
   * - ``shift``
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk3``
   * - ``capture``
     - 1
     - 0
     - ``shift_clk0`` to ``shift_clk3``, one pulse per phase
   * - ``mbist``
     - 0
     - 0
     - ``clk``, with BIST owning the SRAM inputs

The tile has the modes ``func``, ``shift`` and ``capture``. Its ``clk`` pin carries ``clk`` in ``func`` and one 4.0 ns shift phase in the test modes. Every clock is created in every mode's constraints, since every source is present in the netlist.

Test
----

Scan
~~~~

Every register is a scan register except the reset synchronizers, the ``cfg_clk`` divider, the ``test_mode`` synchronizer and the scan phase generator. A tile has four chains that enter and leave on its spine edge, and each is brought to its own pair of top ports. The top's own registers form eight further chains, two per phase. No chain crosses phases or the tile boundary, so no shift path spans a phase offset, and chains are balanced within 5% at each level.

.. list-table:: Chain ports
   :header-rows: 1
   :widths: 30 70

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
   * - 4\ *t* + *c* (0 to 31)
     - chain *c* of tile *t*, on phase *t* mod 4
   * - 32 + 2\ *k* and 33 + 2\ *k* (32 to 39)
     - the top's two chains on phase *k*

A top register takes the phase of the tile that it serves. Leader and tuple slot registers, a tile's configuration copy and its return port take the phase of their tile, and a bank's registers that of its column. The units that serve no tile are spread so that the two top chains of each phase come out within 5% of the tile chains: the fill control and the tuple counter are on phase 0, the interlock and the BIST controller on phase 1, the AXI registers and the leader counter on phase 2, and the end and request counters on phase 3. The fill data register is split into 32 bytes over the phases, ten on phase 0 (bytes 0 to 9), six on phase 1 (bytes 10 to 15), twelve on phase 2 (bytes 16 to 27) and four on phase 3 (bytes 28 to 31). The balance is counted over every chain at a level's ports, a tile chain with its registers inside the tile. The chain lengths of the current build are given in the integration notes, section Scan test protocol. The first placement of the top, with one top chain per phase and the fill data register not yet split, gave top chains of 2,768 to 2,917 registers (run record Top placement: spine crossing, port resets and density). Assigning registers by column alone would give the four phases about 1,850, 1,030, 1,030 and 1,575 top registers.

In capture, each phase pulses once in turn, and functional paths between registers of different phases are timed between their phases' edges. ``scan_en`` changes only while ``scan_clk`` is stopped low, in a pause after a phase 3 pulse, which puts off the next pulse of every phase by one shift period. It is timed in ``shift`` and ``capture`` to every ``SE`` pin, the test enables of the lanes' clock gates included, against the first pulse of each phase after the pause. Its budgets are derived under Timing across boundaries. The cluster testbench fails a run in which ``scan_en`` changes in test mode outside such a pause, and the multicycle paths of both levels rest on that check.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all sixteen banks in parallel, over rows 0 to 255 with all-0 and all-1 words. The elements are numbered as below.

.. list-table:: March C- elements
   :header-rows: 1
   :widths: 12 28 60

   * - Element
     - Address order
     - Operations
   * - 0
     - either (up)
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - either (up)
     - r0

A run is started by a write to ``BIST_CONTROL`` and begins once the load interlock has drained the lanes. It performs one operation per cycle on every bank, 2,560 in all, and ends five cycles after the last read. The read data are compared with the expected all-0 or all-1 word in the bank, and the result reaches the controller three cycles after the read. The controller clears its results at the start of a run and records a fail flag per bank and the first failing bank, address and element. When several banks fail in one cycle the lowest bank number is recorded. The results are held until the next run or a core reset. The banks have no spares, so there is no repair. A run leaves every word at 0, so the array must be filled after BIST.

Floorplan
---------

The outline is a rectangle of about 3:2. The two tile rows lie on either side of a spine that runs from west to east, with the lower row mirrored, and every tile has all of its pins on the edge that faces the spine. The sixteen SRAMs stand upright in the middle of the spine in eight mirrored pairs. The pins of each pair face a common channel that holds those two banks' logic. Two pairs lie in each tile column, so banks 4\ *k* to 4\ *k*\ +3 sit between tiles *k* and *k*\ +4. The bands above and below the SRAM row carry the return, request, leader, tuple and fill buses, on M4 and M6 beside the macros and on M6 over them, since the macros block M1 to M4.

The west end holds the leader and fill registers and the distributor, facing memory. The east end holds the tuple collector, facing the MAC array. A band of 12 um above the upper tile row holds the clock and reset unit, the test control and the AXI registers at its centre, between tile columns 1 and 2. The ports are placed by function.

.. list-table:: Port placement
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - west
     - leader slots 0 to 7 beside the upper tile row, leader slots 8 to 15 beside the lower row, and the fill port beside the spine, with the core reset synchronizer and the registers that gate ``fill_ready`` in a 6 um box at the middle of the edge
   * - east
     - the tuple port, with the tuple slot registers and the east port's reset synchronizer in a 12 um strip along the edge
   * - north
     - the configuration, clock, reset and test ports, within 120 um of the centre

The plan keeps each half of a tile's return select in its half of the spine, so that a tile's return bus crosses the middle once. The placer instead gathers every select in the lower band, which is therefore the deeper of the two. The tiles use M1 to M6 and the top M1 to M7. The die height is the two tile rows, the spine and the north band, and the width follows from the 3:2 aspect. The sizes are derived under Sizes and margins, and are recomputed from each synthesis and from global-route congestion at the spine's middle. The outline is fixed at RTL freeze.

Power
-----

Bumps at 50 um pitch, alternating VDD and VSS, feed straps on M9 and M8. M7 straps carry the supply over the tiles down to the tiles' M6 supply pins, and M5 straps over the SRAMs reach the macros' M4 supply pins. Over the logic, M6 straps every 5.4 um and M5 straps every 3.6 um for each net feed the M1 and M2 rails. A row that ends at a macro or at the core's edge is fed from one side only, so each net has an M5 strap within 0.9 um of every row end.

Static IR drop is held to 3% per rail at 1.25 times the peak functional workload. Drop is linear in current, so the limit at the workload itself is 3% / 1.25 = 2.4%. The tile's drop adds to the top's drop at the tile's pins, so the budget is divided between the levels.

.. list-table:: Static IR budget at the workload
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Drop per rail
     - Reason for the share
   * - ``sju_tile``
     - 0.8%
     - the tile's current spreads from its M6 supply pins, which meet M7 straps every 10 um
   * - ``sju_cluster``
     - 1.6%
     - the cluster's whole current, the SRAMs included, flows from the bumps through M9 to M7
   * - sum
     - 2.4%
     -

The SRAMs are taken at 3 mW each when read every cycle, 48 mW for the sixteen. This figure rests on the abstract SRAM model and is an estimate. The same limit holds in shift at 1.25 times the shift power with half the registers toggling. That case is computed by the project's own script from the same bump sources, at 1.25 times the power, so its shares are 1.0% for the tile and 2.0% for the top, the functional split scaled by 1.25.

Sizes and margins
-----------------

The figures in this section are derived from the plan's estimates and the kit's views, except where a run is named.

Tile
~~~~

.. list-table:: Tile size (plan estimate)
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Figure
     - Derivation
   * - cell area
     - about 5,500 um\ :sup:`2`
     - 38,000 cells at an average of 0.145 um\ :sup:`2`
   * - tile area
     - about 7,640 um\ :sup:`2`
     - cell area at 72% utilization
   * - tile side
     - 88 um
     - square root of the tile area, rounded up
   * - tile pins
     - 340
     - the port list of ``sju_tile``, all on one 88 um edge, about one per 0.26 um

The first synthesis, recorded in the Synthesis run record (section Runs), gives the tile 21,630 cells and 3,430.6 um\ :sup:`2` with two lanes, about 57% of the plan's cell estimate, and the top 46,932 cells of its own logic. Two lanes per tile remain, since one lane gives a tile further from its estimate. The floorplan stage sizes the tile from the synthesized cell area, the growth of the scan flops and the tap cells at 72%. The first placement, in the run record Tile placement: repair on the placed wires, gave a square tile of 75.87 um with 441.6 um\ :sup:`2` of scan growth, placed at 73.6% to 74.1% of the rows. The routed tile of the run record Own checks: routed tile, placed top has four chains of 1,548 registers and fills 75.8% of its rows, above the 75% that the floorplan check allows. The tile is therefore smaller than the plan's figure, and it grows with the RTL. The tile of the build of d2e66a9 is 79.92 um square (6,387.2 um\ :sup:`2`). Channels stay at 10 um at most.

Spine and die
~~~~~~~~~~~~~

About 2,200 wires cross the spine's middle, the vertical cut between tile columns 1 and 2. The largest part is the return buses, one line per tile because the select is split at the middle.

.. list-table:: Wires across the middle cut
   :header-rows: 1
   :widths: 50 20 30

   * - Bus
     - Wires
     - Count
   * - return (data, tag, valid), one per tile
     - 1,072
     - 8 x 134
   * - leader slots of the four east tiles
     - 280
     - 4 x 70
   * - tuple slots of the four west tiles
     - 280
     - 4 x 70
   * - fill data, valid and last to the east banks
     - 258
     - 256 + 2
   * - requests, every tile to the far half
     - 144
     - 8 x 18
   * - credits from the far half
     - 64
     - 8 x 8
   * - configuration, clear, BIST and control
     - about 100
     -
   * - total
     - about 2,200
     -

The macros are 84 um tall, and M1 to M4 are blocked over them. The horizontal layers that cross the cut are M4 (48 nm pitch) in the two bands and M6 (64 nm pitch) over the whole spine, less its straps. The router's track reduction of 25% applies to both. The plan allows a fifth of the M6 tracks for straps. The grid as drawn places a VDD and a VSS strap of 0.288 um on M6 every 5.4 um for each net, which takes about 10.7%.

.. list-table:: Spine at the middle cut
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - Plan allowance
     - Grid as drawn
     - Derivation
   * - tracks with 30 um bands
     - about 2,340
     - about 2,510
     - 0.75 x (M6 fraction x 150 um / 64 nm + 60 um / 48 nm)
   * - least band for 2,200 wires
     - 27.1 um
     - 24.1 um
     - the same with the band height unknown

By this count the plan keeps each band at 30 um, and with 3 um of keep-out at each end of the macros the spine is 150 um tall.

The placements of the top found more than this. The placer gathers the return selects of all eight tiles in the lower band, so every tile takes its lines from both halves of the SRAM row and more than 3,000 nets cross the middle cut, against the 2,200 derived here. Every way of steering the selects into their halves pushed other logic away and overflowed the die (run record Top placement: return selects, band heights and the tuple port). With 30 um bands the global route overflowed by 23,930 tracks, most of it in the lower band. The bands were therefore sized for the selects where the placer puts them.

.. list-table:: Spine of the routed top
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Figure
     - Note
   * - upper band
     - 38 um
     -
   * - lower band
     - 70 um
     - holds the return selects of all eight tiles and the repair buffers around them
   * - spine height
     - 199.3 um
     - the 84 um SRAM row, 6 um of keep-out, both bands and one 0.864 um step of the SRAM grid, rounded up to the 0.54 um rows

The figures are those of the build of d2e66a9, whose layout is that of 223b1b4 (run record Build of d2e66a9). The lower band is 70 um deep because the repair after the clock tree adds its buffers around the selects in the band's middle (run record Top placement: return selects, band heights and the tuple port). At these heights the middle cut no longer binds, and the sign-off routing check of that build finds no rule violation, open or short on the top's 80,567 signal nets. The taller spine is the main difference between the plan's outline and the routed one.

.. list-table:: Outline (plan estimate)
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Figure
     - Derivation
   * - spine height
     - 150 um
     - 84 um macros, two 30 um bands, 6 um of keep-out
   * - column pitch
     - 98 um
     - 88 um tile and a 10 um channel
   * - bank channel
     - about 15 um
     - a column pitch less four 16.72 um macros, split between two pairs
   * - die width
     - about 490 um
     - four columns (382 um) and about 54 um at each end
   * - die height
     - about 326 um
     - two 88 um tile rows and the spine
   * - aspect
     - 1.50
     -

The floorplan adds the 12 um north band to the height, sizes the tile from synthesis and the bands from the placed selects, and takes the width from the 3:2 aspect. The routed top of the build of d2e66a9 comes out larger than the plan's 490 by 326 um.

.. list-table:: Outline of the routed top
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Figure
     - Derivation
   * - north band
     - 11.9 um
     - 12 um on the 0.54 um grid
   * - die height
     - 373.1 um
     - two 79.92 um tile rows, the 199.3 um spine, the north band and a 1.08 um margin at each edge
   * - die width
     - 559.9 um
     - 1.5 times the die height, with the core width on the 0.432 um placement grid
   * - die area
     - 208,911 um\ :sup:`2`
     - width times height

Timing across boundaries
~~~~~~~~~~~~~~~~~~~~~~~~

The core clock closes at SS, 0.63 V, 100 C with 5% OCV and a setup uncertainty of 20 ps. Hold is also checked at FF, with an uncertainty of 8 ps.

.. list-table:: Boundary budgets
   :header-rows: 1
   :widths: 28 27 45

   * - Budget
     - Figure
     - Use
   * - tile outputs
     - leave within 120 ps of the tile's clock arrival
     - output delay of 574 ps on every tile output in ``func``
   * - tile inputs
     - arrive at least 150 ps before the next edge
     - input delay of 544 ps on every tile input in ``func``
   * - spine crossing
     - at most 450 ps
     - wire, repeaters and setup of the capturing register, in a register-to-register crossing
   * - crossing margin
     - 124 ps
     - 714 ps less 120 ps, 450 ps and the 20 ps uncertainty, left for clock skew between the tile and top trees
   * - tile ports in ``shift`` and ``capture``
     - 120 ps out, 150 ps in
     - output delay of 3,860 ps and input delay of 3,830 ps on the 4.0 ns phase
   * - tile chain ports in ``shift`` and ``capture``
     - 30% of the phase
     - delay of 2,800 ps, the top keeping 40% at its own ports and 30% for the wires from its north edge
   * - tile ``scan_en`` in ``shift`` and ``capture``
     - 2.0 ns inside the tile
     - input delay of 6,000 ps and a setup multicycle of two periods, as derived below

The tile's clock arrival is the mean arrival at its registers. The setup uncertainty is charged once, to the whole path between a tile register and a top register, which the top times, so it is taken out of the tile's outside delays.

``scan_en`` changes only in a pause of ``scan_clk`` after a phase 3 pulse, which puts off the next pulse of every phase by one shift period, so the next phase 0 pulse comes at least 5.0 ns after the phase 3 pulse. The tester settles ``scan_en`` within 1.6 ns (40% of the shift period) of the phase 3 pulse, which leaves a window of 3.4 ns to the next phase 0 pulse. The top keeps 1.4 ns of it for its wiring from the north edge, and the tile has 2.0 ns. A tile on phase 0 has its last edge 3.0 ns before the phase 3 pulse, so ``scan_en`` reaches it at most 3.0 + 1.6 + 1.4 = 6.0 ns after its own edge, and its next edge comes 8.0 ns after that edge. Registers on later phases have up to 3.0 ns more. The constraints of both levels give the setup at the second edge of the capturing phase (``set_multicycle_path -setup -end 2``) and hold at the pulse before the change (``-hold -end 1``), with an input delay of 1.6 ns from the mean arrival of ``shift_clk3`` at the top and of 6.0 ns from the tile's own clock in the tile.

.. list-table:: Top port delays
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Delay
     - Clock
   * - leader
     - 290 ps
     - ``clk``
   * - fill
     - 360 ps
     - ``clk``
   * - tuple
     - 320 ps
     - ``clk``
   * - AXI4-Lite
     - 640 ps
     - ``cfg_clk``
   * - ``scan_in``, ``scan_out``
     - 40% of the shift period
     - ``shift_clk0`` to ``shift_clk3``, the phase of the chain
   * - ``scan_en``
     - 40% of the shift period, with the setup at the second edge of each phase
     - ``shift_clk3``

SRAM
~~~~

The SRAM view has one typical corner only. It gives 218 ps from clock to output and 50 ps of setup and hold on every input. Taken with a 10% derate at SS, the read leaves 714 ps less 240 ps and the 20 ps uncertainty, 454 ps, for the path from the macro to the read data queue. The SRAM figures are estimates, because the model is abstract and has no slow or fast view.

RTL freeze
----------

The RTL was frozen at commit fca0bfa, from which both levels were first built to GDS and the sign-off command was run on each. A later change to the RTL names in its commit message the report, review finding or failing test that calls for it.
