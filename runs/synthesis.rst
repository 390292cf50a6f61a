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

The tile at 91af520 is the same netlist as at 17268da. The cluster count holds the 16 SRAMs and the eight
tiles, which are black boxes without a timing view in this run, so 46,932 cells are the top's own logic.
Of its area, 22,015.1 um2 are SRAMs and 6,841.1 um2 logic. Every register of the RTL has a flop at both
levels. Hold is not timed in synthesis.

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

Not checked
-----------

* The sign-off's early run passes the constrained and exception checks at both levels. Its SDC check fails
  wherever a port has a delay, driver or load but no port entry in the sign-off limits: every tile port,
  and at the top the chain ports in ``func`` and ``mbist``, the functional ports in the test modes, the
  clock, reset and mode inputs, and ``cfg_clk``.
* In the netlist of 91af520 each test clock mux is built with a consensus term. Case analysis then leaves
  the deselected clock live, so the timer sees ``clk`` and a shift phase at every group register in every
  mode, and ``cfg_clk`` beside its phase at the AXI registers.
* The cluster was built without the tile's timing view, so paths into and out of the tiles rest on
  placeholder arrival and required times.
* Nothing was placed, so the estimate's wires and the slack are unconfirmed.
