Protocol model
==============

The line request, credit and return protocol between the lanes and the banks is checked with two Murphi models before its RTL is final. The message model covers the reorder buffer, the credits, the slots, the read data queues and the return path as messages that may arrive in any order. The pipeline model covers the bank grant rule, the read data queue and the return arbiters cycle by cycle, with the registers of the latency table in the specification, section Requests, credits and returns. Both are in ``model/protocol`` and are run by ``make model``, outside CI.

Message model
-------------

``messages.m`` has two tiles and two banks. Tile 0 holds lanes 0 and 1, and tile 1 holds lane 2. Lane 0 runs whole streams. Lanes 1 and 2 run one endless stream with one line at a time, which is enough to make their requests meet lane 0's at the banks, at tile 0's request credits and at both return ports.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - In the model
     - In the design
   * - reorder buffer, current stream
     - entries 0 and 1, a ring
     - entries 0 to 7, a ring
   * - reorder buffer, next stream
     - entry 2, for line 0
     - entries 8 to 11, for lines 0 to 3
   * - lines
     - line 0 (next stream), lines 1 and 2 (current stream, one per bank)
     - 4,096
   * - lines a stream takes through its window
     - 2
     - any
   * - request slots
     - one per tile per bank
     - one per tile per bank
   * - read data queue
     - 2 entries per bank
     - 2 entries per bank
   * - credits
     - one per tile per bank
     - one per tile per bank

Each action below is one rule, and any enabled rule may fire next.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Action
   * - ``issue``
     - a lane with an open stream allocates the ring's tail entry and sends a request to a bank whose credit its tile holds. The request goes straight into the bank's slot for that tile
   * - ``prefetch next stream``
     - while ``clear`` is low, lane 0 requests line 0 into the next-stream entry, once ``leader_last`` has entered the leader FIFO (``EARLY_NEXT`` false) or as soon as the entry is free (``EARLY_NEXT`` true, as in the specification)
   * - ``line enters window``
     - the head entry of the ring, returned and not dropped, is freed in request order
   * - ``gallop``
     - every entry in the ring is marked to be dropped
   * - ``free dropped entry``
     - a dropped head entry is freed once its line has returned
   * - ``leader_last enters fifo``, ``stream end``
     - the stream closes, and once it has taken its lines, every ring entry it holds is marked to be dropped
   * - ``next stream starts``
     - with every next-stream entry returned, those lines enter the window together and their entries are freed
   * - ``grant``
     - the bank's round-robin arbiter takes a slot while the queue has a free entry, queues the read and sends a credit message
   * - ``credit``
     - the credit message reaches the tile
   * - ``return``
     - a return arbiter takes the head of a bank's queue for its tile and writes the line into the tagged entry
   * - ``clear rises``, ``clear falls``
     - the load interlock raises ``clear`` when every lane is idle and the memory is idle, which empties every entry, and the fill or BIST happens while it is high

A message that its receiver does not expect is an error: a return for an entry that is not waiting, a returned line that is not the one requested for its entry, a request that finds its slot full, a credit for a bank whose credit the tile already holds, and a grant into a full queue.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - ``ownership``
     - every waiting entry has exactly one request or line in flight for it, and every other entry has none, so a late line can never fill a reallocated entry
   * - data
     - the returned line is the line requested for its entry (the line number travels with the request)
   * - ``order``
     - the allocated ring entries are exactly those from the head to the tail, so entries are freed in request order
   * - ``next stream region``
     - a next-stream entry is used only for its own line
   * - ``one credit per tile and bank``
     - the credit, the slot and the credit message of each tile and bank hold exactly one token
   * - ``no line read or held across a fill``
     - while ``clear`` is high no request, read or line is in flight and every entry is free
   * - deadlock
     - a state with no enabled rule is an error
   * - liveness
     - from every reachable state lane 0 can still end its stream and can still start the next one, lanes 1 and 2 can still get a line back and take it, and ``clear`` can still fall

Pipeline model
--------------

``pipeline.m`` fires one rule per clock cycle. The rule chooses each tile's request for the cycle (a bank whose credit the tile holds, or none) and computes every register's next value from the present ones, as the RTL does. Each tile may have at most three lines outstanding. A line's age counts cycles from the cycle in which ``req_valid`` is seen at the memory boundary.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Function
   * - tile request register
     - the request seen at the memory boundary (age 0)
   * - tile credits
     - one per bank, cleared at issue, set by the ``req_credit`` pulse
   * - bank slots
     - one per tile, written from the request register
   * - bank arbiter pointer
     - round robin, starting after the slot granted last
   * - credit pulse
     - registered from the grant
   * - read in flight
     - the granted read, which lands in the queue at the end of the next cycle
   * - queue head and second entry
     - the read data queue
   * - return select
     - per tile, registered from the return arbiter, which starts after the bank taken last

In each cycle a bank may grant only when the entries held, plus the read in flight, less the entry popped by a registered return select in this cycle, come to at most one. Each bank tells every return arbiter whose line its head will hold in the next cycle: the second entry or the read in flight after a pop, otherwise the head or the read in flight. A return arbiter picks one such bank and registers the select, and in the next cycle the select drives the line into the tile's return port register and pops the bank's head. No other stall or bypass is modelled.

The model checks that no read lands in a full queue, that a select never points at an empty queue or at a line for another tile, the credit token of each tile and bank, that every line returns within the latency bound, and that a line which meets no other line at its bank or its tile returns exactly 3 cycles after ``req_valid``. That is cycle 4 of the latency table and the 7-cycle bound in the lane.

Results
-------

Each run uses one thread and is built with ``cc -O2 -mcx16``. The names are those that ``make model`` prints.

.. list-table::
   :header-rows: 1
   :widths: 25 30 15 10 20

   * - Run
     - Size
     - States
     - Time (s)
     - Result
   * - ``messages_0``
     - 2 tiles, 3 lanes, 2 banks
     - 2,599,172
     - 223
     - no error
   * - ``messages_0`` (``early_next``)
     - lane 0 alone, ``EARLY_NEXT`` true
     - 16,857
     - 1
     - no error
   * - ``messages_0``, ``EARLY_NEXT`` true
     - 2 tiles, 3 lanes, 2 banks
     - over 3,570,000
     - 300
     - timed out, undecided
   * - ``pipeline_0``
     - 2 tiles, 2 banks, bound 5
     - 4,742
     - 1
     - no error
   * - ``pipeline_0`` (``three_tiles``)
     - 3 tiles, 2 banks, bound 7
     - 487,470
     - 110
     - no error
   * - ``pipeline_0`` (``bound_4``)
     - 2 tiles, 2 banks, bound 4
     - 1,707
     - 0
     - bound missed, as expected
   * - ``pipeline_0``, bound 6
     - 3 tiles, 2 banks
     - 202,047
     - 29
     - bound missed

The worst contended latency at the memory boundary is 5 cycles with two tiles and 7 with three, against 3 uncontended. Both bounds are exact, since one cycle less fails. They grow with the number of tiles and banks and give no figure for the full cluster, whose contended latency the testbench reports.

Broken variants
---------------

Each property was seen to fail on a variant of the model with one rule broken. ``make model BROKEN=1`` runs them, and a variant passes the make step only when it reports its expected error. Every counterexample below should become a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 20 18 40 22

   * - Variant
     - Fails
     - Counterexample
     - Testbench case
   * - messages 1, stream end frees its entries at once
     - ``ownership``
     - lane 0 takes two lines through its window, issues one more to bank 0 and ends its stream while that line is still in flight
     - stream end with two lines in flight, then a new stream whose first prefetches reuse those entries
   * - messages 2, a dropped entry is freed where it is
     - ``order``
     - after a gallop drops both ring entries, the line of the younger entry returns first and is freed ahead of the head
     - gallop whose older probe line is delayed behind a busy bank
   * - messages 3, next-stream lines share the ring
     - deadlock
     - lane 0 closes its stream, requests the next stream's line into the ring and then needs more lines. The next-stream entry reaches the head, cannot enter the window before the next stream starts, and the ring fills behind it
     - ``leader_last`` enters the FIFO while the stream still has to gallop (review case S1)
   * - messages 4, issue without credit
     - request without credit
     - a tile issues twice to bank 0 before the first request is granted
     - credit counter check in the tile testbench
   * - messages 5, interlock ignores next-stream entries and memory idle
     - ``ownership``
     - lane 0 requests line 0 after reset and ``clear`` rises with it in flight
     - fill requested in the cycle after reset and after a stream end
   * - messages 6, next stream requested while ``clear`` is high
     - ``no line read or held across a fill``
     - lane 0 requests line 0 during the fill and would compare against the old array
     - refill between streams (review case R2)
   * - messages 7, grant into a full queue
     - read data queue overflow
     - lanes 1 and 2 and then lane 0 all get bank 0 before any line leaves it
     - three tiles on one bank with the return port busy
   * - messages 8, the tag loses its lane bit
     - return for an entry that is not waiting
     - lane 1's line is written into lane 0's entry 0
     - both lanes of a tile with lines in flight on one bank
   * - pipeline 2, return arbiter looks at the present head
     - uncontended latency
     - tile 0 requests bank 1 and tile 1 bank 0 in one cycle. Neither line meets another, but each is offered to its return arbiter only once it is at the head, and returns 4 cycles after ``req_valid``
     - ``+test=gallop`` 7-cycle check
   * - pipeline 4, issue without credit
     - ``one credit per tile and bank``
     - a tile requests bank 0 in two cycles in a row
     - credit counter check
   * - pipeline 5, one read register and no grant check
     - read data queue overflow
     - both tiles request bank 0, and then bank 1. Tile 0's return port takes bank 1 while bank 0 still holds tile 0's line, and bank 0's grant to tile 1 lands on it
     - two banks return to one tile while a third request waits at one of them (review case R1)

Two variants do not fail at the sizes that run within five minutes. Pipeline variant 1 grants on the entries held alone, without the read in flight or the pop, and passes with two tiles and two banks, three tiles and two banks (921,876 states), and two tiles and three banks (721,506 states). Pipeline variant 3 replaces the round-robin bank arbiter with a fixed priority and passes with two and three tiles. In both cases the four-cycle credit loop keeps any one tile from reaching a bank again before the return arbiters have emptied its queue, so the overflow needs at least five banks and the starvation more tiles than the model has. The grant rule and the round-robin order are still required for the full cluster, and the testbench must cover them.

Decisions for the specification
-------------------------------

The following points were fixed to build the models, and the specification must state each of them.

#. The current stream's entries form a ring. An entry is allocated only at the tail and freed only at the head, and a dropped entry at the head blocks the ring until its line returns.
#. A gallop decision and a stream end mark every entry that the stream no longer needs as dropped. A dropped line is written when it returns and is never compared.
#. The next stream's entries take only lines 0 to 3, each in its own entry, and enter the window together when every one has returned.
#. ``lane_busy`` is high while any entry of either region waits for its line. The load interlock also waits for the memory to be idle, and either term alone closes the hazard of variant 5 in the model, but only ``lane_busy`` covers a request still in the tile's request register.
#. No request is issued while ``clear`` is high, so no read can happen during a fill.
#. The read data queue is a FIFO, and a bank offers only its head to the return crossbar. A line behind the head waits even when its own tile's port is free.
#. A bank tells the return arbiters whose line its head will hold in the next cycle, after this cycle's pop and this cycle's read landing.
#. A credit pulse for a bank whose credit the tile already holds, and a return for an entry that is not waiting, are errors that the testbench asserts on.

What the models leave out
-------------------------

The message model writes a request straight into the bank's slot and a returned line straight into its entry, so the tile's request and return port registers are not in it. Only lane 0 runs whole streams, the ring has two entries and the next-stream region one, and a gallop drops every entry in the ring at once. The window, the compare, the follower count and the line contents are not modelled, and a fill or BIST is only the time that ``clear`` is high. The specification requests lines 0 to 3 again as soon as a stream has loaded them, earlier than ``leader_last``. The full model checks the request after ``leader_last`` only, because with the earlier request it did not finish in five minutes, and the earlier request is checked with lane 0 alone, so its meeting with other lanes' requests is unchecked. The pipeline model has no lanes and no reorder buffer, takes one request per tile per cycle, and runs with two tiles and two banks, and with three tiles. Clock groups are taken as one clock, as in functional mode. The full cluster of eight tiles and sixteen banks is not checked.

Running
-------

``make model`` (or ``make -f model/protocol/model.mk model``) runs the design models and fails on any error, any property violation or any run that does not finish within ``MODEL_TIMEOUT`` (300 s). ``BROKEN=1`` adds the variants. The runs need the ``rumur`` package and write to ``build/model/protocol``.
