Integration notes
=================

The cluster is delivered as one hard block, ``sju_cluster``, with the eight ``sju_tile`` instances and sixteen SRAM macros inside it. The chip places it twelve times. Its function, clocks and sizes are given in the Sumner-SJU specification, and its ports and registers in the Sumner-SJU interface.

Hand-off views
--------------

The block is handed over in ``build/sju_cluster/handoff``, which ``make handoff`` fills from the routed top and from the tile's own hand-off. ``manifest.sha256`` in that folder lists the SHA-256 checksum of every file, those of the tile included.

.. list-table:: Files of the top
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``sju_cluster.gds``
     - the routed top with the tile layout merged in. The SRAM macros are the kit's abstract ``fakeram_256x128`` and carry their outline and pins only, so the chip's own SRAM layout must be merged in their place
   * - ``sju_cluster.lef``
     - the abstract: outline, signal pins on M4 to M7 at their edges, the supply pins VDD and VSS, and a blockage over the whole block on M1 to M9. The top's grid names no pin layer, so the supply pins carry every shape of the grid from the M1 rails to the M9 straps
   * - ``sju_cluster_slow.lib``, ``sju_cluster_typical.lib``, ``sju_cluster_fast.lib``
     - one timing view per corner, slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C). Each is written in a session of its own corner from the routed block, its SPEF and the tile views of the same corner, with the functional constraints less the port driver
   * - ``sju_cluster.v``
     - the final Verilog netlist, with the scan chains stitched and without the tap, filler and decap cells
   * - ``sju_cluster_slow.spef``, ``sju_cluster_typical.spef``, ``sju_cluster_fast.spef``
     - parasitics of the top's own nets. The kit has one set of extraction rules, so the three files are the same
   * - ``sju_cluster_func.sdc``, ``_shift``, ``_capture``, ``_mbist``
     - one constraint file per mode
   * - ``sju_cluster_chains.json``
     - the scan chains as traced in the final layout
   * - ``sju_tile``
     - the tile's hand-off, a folder with its own manifest

The tile's folder holds the same views of ``sju_tile``, with the constraints of ``func``, ``shift`` and ``capture`` and the routed layout as ``final.gds`` and ``final.def``. The tile's LEF has its supply pins on M6 alone.

Each chain file has one entry per ``scan_in`` bit with the fields below. A chain of the top may pass a tile chain, run through top registers, or both.

.. list-table:: Chain entry
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Content
   * - ``bit``, ``scan_in``, ``scan_out``
     - chain number and its ports
   * - ``registers``
     - the level's own registers in shift order, from ``scan_in`` to ``scan_out``
   * - ``blocks``
     - at the top, each tile chain that the chain passes, with its tile instance, the tile chain number, the count of top registers ahead of it and its shift phase
   * - ``phase``
     - the shift phase that clocks the first of the level's own registers, empty where there is none. The tile's chains have none, because the phase gates are in the top
   * - ``inversions``
     - inversions in the level's own part of the chain, one for each register and one for each inverter. Those inside a tile chain are counted in the tile's file
   * - ``fault``
     - empty, or where the trace stopped

The timing views cover ``clk`` alone, because ``test_mode`` and ``scan_en`` are held low by the functional constraints. Those two inputs have no arc, nor do ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``, which the block does not use. ``rst_n`` and ``cfg_rst_n`` have a setup arc and no hold arc. The ``cfg_clk`` output has no arc either, because it is driven by the clock network, and the views model no clock path to an output. The delay from ``clk`` to ``cfg_clk`` must therefore be taken from the netlist and SPEF.

Every constraint file takes its port budgets from the mean clock arrival at the registers, through the procedure ``at_mean_arrival`` that it sources from ``/opt/signoff/sdc.tcl``, so the chip's timer needs that file. The SRAM timing in every view rests on the macro's single typical view and is an estimate. The chip must check the block again with the timing of its real SRAM.

Clocks
------

``clk`` is the core clock, 714 ps at the SS corner. ``cfg_clk`` is generated inside the block from ``clk`` and leaves on the output port of that name. The two are one clock group, and paths between them are timed. The AXI4-Lite master must run on that port's clock, or on its phase at the boundary. No other clock of the chip may drive the AXI4-Lite port.

The test clock ``scan_clk`` comes from a test bump and is asynchronous to ``clk``. It must be a 1 GHz shift reference with a 50% duty cycle. The block divides it into four 250 MHz phases, each a pulse of the reference, rising 1.0 ns apart. Each phase's high time is the reference's high time, and any error in the reference period moves the offset between phases by the same amount, so it is counted against the 100 ps that the phase offsets may spread as routed. ``scan_clk`` must be held low outside the test modes.

``test_mode`` may change only while ``clk`` and ``scan_clk`` are both stopped low. After ``test_mode`` rises, it passes a two-register synchronizer on ``scan_clk`` before the phase counter starts, so phase *k* first rises at the (3+\ *k*)\ th rising edge of ``scan_clk`` and then at every fourth edge. ``scan_en`` is 1 in shift and 0 in capture, and is timed at 40% of the shift period. In the test modes the ``cfg_clk`` output carries shift phase 2, a pulse of half a reference period every four periods. A scan load leaves every register in an arbitrary state, so both resets must be applied after the return to functional mode.

Memory BIST runs on ``clk`` in functional mode (``test_mode`` low) and is started over AXI4-Lite.

Reset sequencing
----------------

``rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and released synchronously inside the block. ``clk`` must run while a reset is asserted, and a reset must stay low for at least one ``clk`` cycle for ``rst_n`` and one ``cfg_clk`` cycle for ``cfg_rst_n``. A shorter pulse can close the ports without resetting the logic behind them. The synchronized reset reaches the core registers five ``clk`` edges after ``rst_n`` falls, and the configuration registers about four ``cfg_clk`` edges after ``cfg_rst_n`` falls. ``cfg_clk`` is held low while both resets are asserted together and runs while either is released, so the AXI4-Lite master sees no clock during a full reset. The two resets may be released in either order, and the configuration logic takes its reset at the first ``cfg_clk`` edges after the divider restarts.

A typical start-up is:

#. Start ``clk`` with ``test_mode``, ``scan_en`` and ``scan_clk`` low, and hold both resets low.
#. Release both resets. The ports open two clock edges after the logic behind them leaves reset.
#. Write ``FOLLOWER_COUNT`` and, where lanes are not all used, ``LANE_ENABLE``.
#. Run BIST if wanted. It leaves every word at 0.
#. Fill the follower array through the fill port.
#. Send leader streams.

Either reset may be applied alone at any later time. The outcome at the ports is given in the Sumner-SJU interface, section Reset at the ports. After a core reset that interrupted a fill or a BIST run, the array must be filled again.

Power
-----

The block has one supply, VDD and VSS, with no power switch and no retention. Supply enters from bumps on a square grid of 50 um pitch, centred on the die, with VDD and VSS alternating as a checkerboard (VDD where the column and row numbers add to an even number). Every bump row carries a VDD and a VSS strap on M8, and every bump column a pair on M9, each 1.6 um wide and 6.4 um apart, and each bump lands on the strap of its own net. The block's supply pins are these M9 straps. M7 straps carry the supply over the tiles to the tiles' M6 supply pins, and the SRAM macros take theirs on M4. The static IR budget of the block is 1.6% in the top and 0.8% in the tile at the peak workload, measured from the bumps. The chip's own drop to the bumps is outside these figures.

Port edges
----------

.. list-table:: Edges
   :header-rows: 1
   :widths: 16 44 40

   * - Edge
     - Ports
     - Faces
   * - west
     - ``leader_*``, ``fill_*``
     - memory
   * - east
     - ``tuple_*``
     - the MAC array
   * - north
     - ``axi_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, and ``clk`` and ``rst_n`` at the centre
     - configuration and test
   * - south
     - none
     -

The input and output delays that the block is closed against are given in the Sumner-SJU specification, section Sizes and margins. The chip's paths to and from these ports must fit in the rest of the cycle.
