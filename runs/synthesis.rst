Synthesis
=========

Both levels are synthesized flat at the slow corner (SS, 0.63 V, 100 C) against their functional
constraints, with RVT, LVT and SLVT cells mixed and every register mapped to a flop that has a scan twin.
Registers keep their RTL names and polarity. Slack is given two ways. The layout estimate is what synthesis
builds for, with wires from a rough placement and buffer trees on high fan-out nets. The netlist timing uses
ideal clocks, wires by fan-out and no repair buffers, so it reads worse on wide selects and enables.
``tools/README.rst`` says how to run it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 12 11 11 12 12

   * - Level
     - Commit
     - Cells
     - Registers
     - Area (um2)
     - Estimate (ps)
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - ``sju_tile``
     - e7b69ad
     - 21,604
     - 6,058
     - 3,429.6
     - -45
     - -63.6
     - -3,300.5
     - 6.3%
   * - ``sju_tile``
     - 17268da
     - 21,630
     - 6,058
     - 3,430.6
     - -20
     - -29.2
     - -221.4
     - 7.1%
   * - ``sju_cluster``
     - 91af520
     - 46,956
     - 11,008
     - 28,856.2
     - 0
     - -131.1
     - -46,644.7
     - 0.9%
   * - ``sju_tile``
     - 266fa28
     - 22,987
     - 6,254
     - 3,544.1
     - +1
     - -23.3
     - -179.4
     - 4.7%
   * - ``sju_cluster``
     - 266fa28
     - 51,629
     - 11,923
     - 29,425.2
     - 0
     - -92.7
     - -19,262.9
     - 1.5%

The tile at 91af520 is the same netlist as at 17268da. The cluster counts hold the 16 SRAMs and the eight
tiles, which are black boxes without a timing view in these runs, so at 91af520 46,932 cells are the top's
own logic. Of its area, 22,015.1 um2 are SRAMs and 6,841.1 um2 logic. The runs at 266fa28 follow the RTL's
own fixes to the tuple port, the return steering and the test clock muxes. Every register of the RTL has a
flop at both levels. Hold is not timed in synthesis.

First tile synthesis and the lane count
---------------------------------------

The tile comes to 21,604 cells with two lanes, against the plan's estimate of 38,000. A trial at the same
commit with one lane per tile gave 11,396 cells (3,121 registers, 1,750.7 um2). Two lanes are nearer the
estimate, so ``LANES_PER_TILE`` stays at 2.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Lanes per tile
     - Cells
     - Registers
     - Area (um2)
   * - 2
     - 21,604
     - 6,058
     - 3,429.6
   * - 1
     - 11,396
     - 3,121
     - 1,750.7

Tile port budgets
-----------------

The tile has 120 ps from its clock to an output and 150 ps from an input to the next edge, which leaves the
spine crossing (450 ps at most) and the clock skew between a tile and the top registers the rest of the
cycle. Both count from the mean clock arrival at the tile's registers. In the first run the 20 ps setup
uncertainty was also charged inside the tile, which left 100 ps to an output:

.. code-block:: text

   Path from g_lane[1].g_used.ready$_SDFF_PP0_/QN to leader_ready[1]: starts at 0.000, arrives at 92.060,
   is needed at 79.947, slack -12.112

The uncertainty belongs to the whole path from tile to top register, which the top times once, so it is
now taken out of the outside delays. Every registered output then met the estimate (83.7 ps against 90.3 ps
at ``tuple_valid``). The paths between registers, which had been built against a looser clock while the
ports could not be met, then met the estimate as well. The outside delays that the tile's constraints carry are:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Modes
     - Input delay (ps)
     - Output delay (ps)
     - Tile's share
   * - all but the chains
     - ``func``
     - 544
     - 574
     - 150 ps in, 120 ps out
   * - all but the chains
     - ``shift``, ``capture``
     - 3,830
     - 3,860
     - 150 ps in, 120 ps out
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 544
     - 574
     - as the other ports
   * - ``scan_in``, ``scan_out``
     - ``shift``, ``capture``
     - 2,800
     - 2,800
     - 30% of the 4.0 ns phase

For the chains the top keeps 40% of the phase at its own ports for the tester and 30% for the wires from
its north edge to a tile's spine edge, so the tile keeps the last 30%. Minimum delays are 0 throughout.

Test clocks in the cluster run
------------------------------

The cluster's first trial, on the RTL of the same hour, missed its clocks by 549 ps to 1,344 ps. Case
analysis on ``test_mode`` cuts data paths in synthesis but lets clocks pass the held test clock muxes, so
the shift phases reached every register, and the forwarded ``cfg_clk`` port was timed as a data output
without a tree. Synthesis now keeps the test clocks exclusive of ``clk`` and ``cfg_clk`` and leaves the
forwarded clock to the clock tree. The run at 91af520 then met the estimate.

Worst paths
-----------

At 91af520:

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Level
     - Path
     - Slack (ps)
     - Cause
   * - tile
     - ``tuple_ready`` to ``g_lane[l].g_used.out_data``, ``out_last``
     - -19.5 estimate
     - one select drives 33 flops within the 150 ps input share
   * - tile
     - ``u_lane.gallop_high``, ``gallop_low`` to ``u_lane.probe_next``
     - -29.2 netlist
     - about 22 gates with an adder and a 12-load select
   * - tile
     - ``return_tag`` to ``u_lane.rob_data``
     - -5.2 netlist
     - write enable with 134 loads, buffered only in layout
   * - cluster
     - ``u_memory.g_return[t].u_return.u_west.select`` to ``u_tile*/ret_data``
     - 0.2 estimate
     - return select across the spine, timed against a black-box pin
   * - cluster
     - ``u_memory.g_bank[b].u_bank.u_queue`` valid flags to ``head_tile``, ``head_tag``, ``head_line``
     - -131.1 netlist
     - queue select with 146 loads, buffered only in layout
   * - cluster
     - ``u_memory.g_bank[b].u_bank.slot_valid`` to the SRAM's ``addr_in``
     - -79.3 netlist
     - arbiter grant into an SRAM with 10% derate and 50 ps setup

At 266fa28 the tile's worst paths are ``ret_tag`` into ``return_write`` (0.5 ps by the estimate) and the
gallop registers into ``u_lane.narrow_found`` (-23.3 ps netlist). The cluster's are the return select into
``u_tile*/ret_data`` (0.4 ps by the estimate) and ``u_bank.return_grant_part`` into the read data queue
(-92.7 ps netlist, a select with a high fan-out).

Test clock muxes
----------------

The behavioural test clock mux was first built with a consensus term, as in
``(test_mode | clk) & (test_mode' | shift) & (clk | shift)``. Case analysis on ``test_mode`` then left the
deselected clock live, so the timer saw two clocks at every register behind the muxes in every mode:

.. code-block:: text

   func:  u_axi_regs.axi_rdata[25]/CLK: cfg_clk shift_clk2
   func:  u_memory.g_bank[0].u_bank.slot_valid[0]/CLK: clk shift_clk0

The wrapper now holds an inverter and an AO22 cell with no consensus term, which synthesis keeps by
name. At 266fa28 each register has one clock per mode, ``clk`` or ``cfg_clk`` in ``func`` and its phase in
``shift``.

Sign-off's early checks
-----------------------

The early run of the sign-off passes its lock, SDC, constrained and exception checks at both levels. Two
earlier versions failed it. A false path on the tile's scan outputs in ``func`` matched no path while the
chains are not stitched, so those ports are now timed like the others. At the top, the forwarded
``cfg_clk`` needs both edges constrained, so its falling edge is now timed against the falling edge of
the AXI registers' clock. A bound on ``test_mode`` at its synchronizer, tried in a scratch copy, matched no
path in any mode, since ``test_mode`` is held in all of them, so the constraints carry none.

Not checked
-----------

* The cluster was built without the tile's timing view, so paths into and out of the tiles rest on
  placeholder arrival and required times.
* With ideal clocks the forwarded ``cfg_clk`` leaves 341 ps after its source, against a window that closes
  180 ps after the AXI registers' clock. It should fit once those registers have a tree and the port its own
  buffer, which only the routed run can show.
* Nothing was placed, so the estimate's wires and the slack are unconfirmed.
