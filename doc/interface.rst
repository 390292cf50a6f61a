Sumner-SJU interface
====================

This is what a user of ``sju_cluster`` and of ``sju_tile`` sees at their ports and registers. The function behind the ports, the forward-only search and the tuple formats are defined in the Sumner-SJU specification, section Function.

Handshake
---------

Every data port is a valid/ready port. A transfer takes place at a rising edge of the port's clock at which valid and ready are both high.

* A sender holds valid high, with its data and last unchanged, from the cycle in which it raises valid until the transfer. The cluster keeps this rule on its outputs. At its inputs it acts only on transfers, except that a fill offer that is withdrawn before it has been taken can also withdraw the load (see the Sumner-SJU specification, section Load interlock).
* Valid never waits for ready. Ready may wait for valid, and ``axi_awready`` and ``axi_wready`` wait for both ``axi_awvalid`` and ``axi_wvalid`` (see Registers).
* Data and last carry no meaning while valid is low, and may then be unknown in a four-state simulation, for instance ``tuple_last`` of a slot that has not yet sent a record.
* Every ``ready`` and ``valid`` output of the cluster is driven from a register through one AND with the port enable of its domain, which the asynchronously asserted reset lowers at once. The tile's ``ready`` and ``valid`` outputs come straight from registers.
* The leader port has one handshake per slot. The tuple port has one ``tuple_ready`` for all sixteen slots, and a beat moves every slot whose ``tuple_valid`` is high at that edge. A slot whose record has not yet moved keeps it, and other slots may become valid meanwhile.

Cluster ports
-------------

Leader, fill and tuple ports are on ``clk``. Slot *i* of the leader and tuple ports belongs to lane *i* and occupies data bits [32\ *i*\ +31:32\ *i*] and bit *i* of the one-bit-per-slot signals.

.. list-table:: ``sju_cluster`` data ports
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``leader_valid``
     - in
     - 16
     - ``clk``
     - a leader is offered in the slot
   * - ``leader_ready``
     - out
     - 16
     - ``clk``
     - the slot takes a leader
   * - ``leader_data``
     - in
     - 512
     - ``clk``
     - leader coordinate per slot
   * - ``leader_last``
     - in
     - 16
     - ``clk``
     - the leader is the last of its stream
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - a fill beat is offered
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - the fill unit takes a beat, only while the load interlock grants a fill
   * - ``fill_data``
     - in
     - 256
     - ``clk``
     - two follower lines, line 2\ *k* in bits 127:0 and line 2\ *k*\ +1 in bits 255:128
   * - ``fill_last``
     - in
     - 1
     - ``clk``
     - the beat is the last of the fill
   * - ``tuple_valid``
     - out
     - 16
     - ``clk``
     - the slot holds a record
   * - ``tuple_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes every valid slot
   * - ``tuple_data``
     - out
     - 512
     - ``clk``
     - one record per slot
   * - ``tuple_last``
     - out
     - 16
     - ``clk``
     - the slot's record is an end record

.. list-table:: ``sju_cluster`` configuration, clock, reset and test ports
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``axi_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - write byte address
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - write address handshake
   * - ``axi_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte strobes
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - write data handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``cfg_clk``
     - write response, 00 OKAY or 10 SLVERR
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - write response handshake
   * - ``axi_araddr``
     - in
     - 12
     - ``cfg_clk``
     - read byte address
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - read address handshake
   * - ``axi_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``cfg_clk``
     - read response, 00 OKAY or 10 SLVERR
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - read data handshake
   * - ``cfg_clk``
     - out
     - 1
     - (is a clock)
     - ``clk`` divided by 2, the clock of the AXI4-Lite port
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - configuration domain reset, active low
   * - ``clk``
     - in
     - 1
     - (is a clock)
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``scan_clk``
     - in
     - 1
     - (is a clock)
     - shift reference, used only while ``test_mode`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in ``shift`` and ``capture``
   * - ``scan_en``
     - in
     - 1
     - shift phases
     - 1 in ``shift``. It changes only while ``scan_clk`` is stopped in a pause after a phase 3 pulse, as given in the integration notes, section Scan test protocol
   * - ``scan_in``
     - in
     - 40
     - shift phase of the chain
     - chain inputs, bit 4\ *t*\ +\ *c* for chain *c* of tile *t*, and bits 32+2\ *k* and 33+2\ *k* for the top's two chains on phase *k*
   * - ``scan_out``
     - out
     - 40
     - shift phase of the chain
     - chain outputs, numbered as ``scan_in``

The AXI4-Lite master must be clocked by the cluster's ``cfg_clk`` output, which carries the configuration clock, or by its phase, to the boundary.

Tile ports
----------

Every tile port is on the tile's spine edge. Every output except ``scan_out`` is driven from a register, and every input except ``scan_in`` is captured in a register. ``tuple_ready`` passes a few gates first, since it selects whether the tuple port register holds or loads. Lane *l* of the tile (0 or 1) uses bit *l* of the per-lane signals and bits [32\ *l*\ +31:32\ *l*] of the data. In the tile, ``clk`` is the clock of every port.

.. list-table:: ``sju_tile`` ports
   :header-rows: 1
   :widths: 22 7 7 64

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the tile's clock group, ``clk`` in ``func`` and one shift phase in the test modes
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from a top register, active low, registered once more in the tile
   * - ``test_mode``
     - in
     - 1
     - static in a mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chains of the tile
   * - ``clear``
     - in
     - 1
     - level. While it is high every lane empties its window, reorder buffer and prefetched lines. The top raises it only while every lane is idle, and the lanes fetch lines 0 to 3 after it falls
   * - ``leader_valid``, ``leader_ready``
     - in, out
     - 2, 2
     - leader handshake per lane. ``leader_ready`` is high while fewer than seven leaders are counted in the lane's eight-entry leader FIFO, so a leader in the port register always finds room
   * - ``leader_data``
     - in
     - 64
     - leader coordinate per lane
   * - ``leader_last``
     - in
     - 2
     - last leader of a stream
   * - ``tuple_valid``, ``tuple_ready``
     - out, in
     - 2, 2
     - record handshake per lane
   * - ``tuple_data``
     - out
     - 64
     - record per lane
   * - ``tuple_last``
     - out
     - 2
     - the record is an end record
   * - ``req_valid``
     - out
     - 1
     - a line request, at most one per cycle
   * - ``req_bank``
     - out
     - 4
     - line index mod 16
   * - ``req_row``
     - out
     - 8
     - line index div 16
   * - ``req_tag``
     - out
     - 5
     - {lane, reorder entry}
   * - ``req_credit``
     - in
     - 16
     - one-cycle pulse per bank, that bank has taken this tile's slot
   * - ``ret_valid``
     - in
     - 1
     - a line returns. The tile never refuses it, and ``ret_tag`` and ``ret_data`` are 0 while it is low
   * - ``ret_tag``
     - in
     - 5
     - the request's tag
   * - ``ret_data``
     - in
     - 128
     - the line
   * - ``cfg_follower_count``
     - in
     - 15
     - follower count
   * - ``cfg_lane_enable``
     - in
     - 2
     - lane enable per lane
   * - ``lane_busy``
     - out
     - 2
     - the lane has an open stream, a leader or record anywhere in the tile, or a requested line that has not returned

A ``req_credit`` pulse for a bank whose credit the tile already holds, and a ``ret_tag`` that names an entry with no line outstanding, are protocol errors and never occur. At the tile boundary, valid, data, last and ready are each driven from a register on its own side, and the receiving side qualifies its capture with its own ready register. The request port has no ready signal. The tile holds one credit per bank, spends it when it sends a request and sends one only to a bank whose credit it holds.

Registers
---------

The AXI4-Lite registers are on ``cfg_clk`` at 12-bit byte addresses with 32-bit data. Bits not listed read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 17 14 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x534A5501
     - identification
   * - 0x004
     - ``LANE_ENABLE``
     - RW
     - 0x0000FFFF
     - [15:0] enable of lane *i* in bit *i*
   * - 0x008
     - ``FOLLOWER_COUNT``
     - RW
     - 0
     - [14:0] follower count. The strobed bytes of the write replace those of the current value, and a result above 16,384 is stored as 16,384 (0x00010005 gives 16,384)
   * - 0x00C
     - ``STATUS``
     - RO
     - core state
     - [15:0] lane busy, [16] load pending, from the fill offer or BIST start until the interlock raises ``clear``, [17] fill active, from the grant until ``fill_last`` has been written, [18] BIST waiting or running, [19] a stream is open
   * - 0x010
     - ``BIST_CONTROL``
     - W1S
     - 0
     - [0] start, written as 1 with ``axi_wstrb[0]`` set. Reads 0
   * - 0x014
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] done (the last run has ended and none is waiting), [1] fail, [2] a run is waiting or running, [31:16] fail flag of bank *b* in bit 16+\ *b*
   * - 0x018
     - ``BIST_FAIL``
     - RO
     - 0
     - [3:0] first failing bank, [11:4] its address, [14:12] its March element (0 to 5), [15] valid
   * - 0x020
     - ``LEADER_COUNT``
     - RO, write clears
     - 0
     - leaders taken at the leader port
   * - 0x024
     - ``TUPLE_COUNT``
     - RO, write clears
     - 0
     - hit records sent at the tuple port
   * - 0x028
     - ``END_COUNT``
     - RO, write clears
     - 0
     - end records sent at the tuple port
   * - 0x02C
     - ``REQUEST_COUNT``
     - RO, write clears
     - 0
     - line requests from all tiles

Address bits 1:0 are ignored. A read of any other word returns 0 with SLVERR, and a write to it is ignored with SLVERR. A write to a read-only register is ignored with OKAY, and a write of any value to a counter clears it. ``axi_wstrb`` applies per byte to the RW registers. ``axi_awready`` and ``axi_wready`` are one register. While no write is in progress, it is loaded at every ``cfg_clk`` edge with the AND of ``axi_awvalid`` and ``axi_wvalid``, so both readies rise in the cycle after both valids are seen high. A master holds each valid until its ready, so the write address and the write data always transfer at the same edge, in whichever order the master raised them. A write offered on an idle port is taken at the second ``cfg_clk`` edge after both valids are high. After the response has been accepted the register is loaded in the same way, so back-to-back writes are taken at most once every second ``cfg_clk`` cycle. ``axi_arready`` is high while no read is in progress, and the next read is taken only after the read data have been accepted, so reads are also taken one at a time, at most once every second cycle. Reads and writes are independent of each other.

``STATUS``, the BIST results and the counters are core registers, read without a synchronizer because ``cfg_clk`` is divided from ``clk``. The counters are 32 bits wide and wrap. An event at a port reaches its count five ``clk`` cycles later. A write to ``LEADER_COUNT``, ``TUPLE_COUNT`` or ``END_COUNT`` taken at ``clk`` edge *W* clears every event taken up to edge *W* - 2, and the count goes on from the events of edge *W* - 1. ``BIST_STATUS`` and ``STATUS`` bit 18 show a run as running from one or two ``clk`` cycles after the start write, while the interlock drains the lanes, to the end of the run, and the done bit reads 0 over the same time. ``STATUS`` shows every lane busy while the core is in reset.

Meeting requests
----------------

Where two requests meet on one address or resource, the outcome is as below. Where the table says the order is free, a testbench must accept either order.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - AXI read and write to one register in one cycle
     - the read returns the value before the write
   * - write to ``FOLLOWER_COUNT`` or ``LANE_ENABLE`` and a stream in progress
     - the stream keeps the values latched at its first leader. A stream whose first leader is taken after the write response uses the new value. For a first leader taken while the write is in flight the order is free
   * - both lanes of a tile request in one cycle
     - one is sent and the other follows in the next cycle, or, when both go to one bank, once that bank's credit has come back. The lanes alternate
   * - two tiles request one bank
     - each request waits in its own slot, and the bank's round-robin arbiter takes one slot per cycle. Which tile is served first is free. Every request is served within eight grants of the bank, not counting cycles in which the bank's queue is full
   * - two banks return to one tile in one cycle
     - the tile's round-robin return arbiter takes one, starting after the bank taken last, and the other line waits in its bank's read data queue. Every line at the head of a queue is taken within 16 cycles. The order in which lines reach a lane is free, and the reorder buffer restores request order
   * - line request and fill write or BIST at one bank
     - the write or the BIST operation takes the SRAM and the request waits in its slot. The load interlock keeps the two apart in operation
   * - fill offered during a join
     - the load becomes pending. A first leader taken up to the fourth rising edge of ``clk`` after ``fill_valid`` rises still opens its stream, and from the fifth edge no new stream is taken. Open streams run to their end records, and the fill is then taken. No leader is taken from the first fill beat until ``fill_last`` has been written
   * - fill offered in the same cycle as a stream's first leader
     - the leader is taken and opens its stream, because the fill is seen only one cycle later. The stream runs to its end against the old array, and the fill is taken afterwards
   * - BIST start during a join
     - as a fill offered during a join, counted from the ``clk`` edge at which the write to ``BIST_CONTROL`` is taken. A first leader taken up to the third rising edge of ``clk`` after it still opens its stream, and from the fourth edge no new stream is taken. Every ``leader_ready`` stays low for the whole run
   * - fill offered and withdrawn before it is taken
     - as given in the Sumner-SJU specification, section Load interlock, step 2
   * - fill and BIST start pending together
     - the fill runs first and the BIST run follows it
   * - fill or BIST start pending when a fill or a BIST run ends
     - the pending load follows at once (Sumner-SJU specification, section Load interlock, step 5). From the fifth rising edge of ``clk`` after ``fill_valid`` rises, or the fourth after the start write is taken, no new stream is taken until every pending load has finished, so no stream runs between the two loads
   * - BIST start while a run is pending or in progress
     - as given in the Sumner-SJU specification, section Load interlock
   * - counter clear and a counted event in one cycle
     - as given under Registers
   * - records of different lanes
     - order free, slot by slot
   * - records of one lane
     - fixed, with hits in leader order, then the stream's end record, then the next stream's records

Reset at the ports
------------------

A reset of either domain may be asserted at any time, also in mid-traffic. From the moment it is asserted, before the next clock edge, the domain's ready and valid outputs are low, and they stay low until after its logic has left reset. Edges are counted below from the first rising edge of the domain's clock at which the reset input is seen high.

.. list-table:: Ports during and after a reset of one domain
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Outputs forced low
     - Afterwards
   * - ``rst_n``
     - ``leader_ready``, ``fill_ready``, ``tuple_valid``
     - ``tuple_valid`` may rise from edge 4 and ``leader_ready`` from edge 5, so a leader offered in the first cycle after the reset is taken at edge 6 at the earliest. ``fill_ready`` stays low until a fill is granted. Leaders and records in flight are lost, no stream is open, the counters and the BIST results read 0, and each lane fetches lines 0 to 3 before its first stream. A BIST start taken at edge 1 or earlier is dropped. For the rows of Meeting requests, a fill whose ``fill_valid`` is first seen at edge 2 or 3 counts as first seen at edge 4, and a BIST start taken at edge 2 as taken at edge 3. The AXI4-Lite port works throughout and the registers keep their values
   * - ``cfg_rst_n``
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - ``axi_arready`` rises at the fourth rising edge of ``cfg_clk``, and ``axi_awready`` and ``axi_wready`` rise at the same edge when a write has been offered by then, so a read or a write offered in the first cycle after the reset is taken at the fifth. A write or read that was in flight gets no response. ``LANE_ENABLE`` and ``FOLLOWER_COUNT`` read their reset values, and the next stream of each lane uses them. The leader, fill and tuple ports work throughout, and open streams finish with their latched values

While both resets are asserted together, ``cfg_clk`` is held low. When both are released together, the ports follow the same counts as for a reset of their domain alone.
