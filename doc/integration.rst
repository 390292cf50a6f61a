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
     - the abstract: outline, signal pins on M4 to M7 at their edges, the supply pins VDD and VSS on the M9 straps where the bumps land, and a blockage over the whole block on M1 to M9
   * - ``sju_cluster_slow.lib``, ``sju_cluster_typical.lib``, ``sju_cluster_fast.lib``
     - one timing view per corner, slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C). Each is written in a session of its own corner from the routed block, its SPEF and the tile views of the same corner, with the functional constraints less the port driver
   * - ``sju_cluster.v``
     - the final Verilog netlist, with the scan chains stitched and without the tap, filler and decap cells
   * - ``sju_cluster_slow.spef``, ``sju_cluster_typical.spef``, ``sju_cluster_fast.spef``
     - parasitics of the top's own nets. The kit has one set of extraction rules, so the three files are the same
   * - ``sju_cluster_func.sdc``, ``_shift``, ``_capture``, ``_mbist``
     - one constraint file per mode, written by the timer after the project's constraints were read on ``sju_cluster.v`` and the slow SPEF, so that every port budget stands as a number. They need no other file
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

Scan test protocol
------------------

A tester uses the chain file as follows. Each chain shifts one bit every 4 ns on its own phase of ``scan_clk``, and the four phases rise 1.0 ns apart, so one load of every chain takes as many 4 ns shift cycles as the longest chain has registers.

#. Stop ``clk`` low after a rising edge at which ``cfg_clk`` falls, stop ``scan_clk`` low, and hold ``scan_en`` high.
#. Raise ``test_mode``.
#. Start ``scan_clk`` at 1 GHz with a 50% duty cycle. ``test_mode`` passes a two-register synchronizer on ``scan_clk``, so phase *k* first rises at the (3+\ *k*)\ th rising edge of ``scan_clk`` and then at every fourth edge. In the test modes the ``cfg_clk`` output carries phase 2 and can serve as the tester's reference.
#. Shift with ``scan_en`` high. For a chain on phase *k*, present the next ``scan_in`` bit and strobe ``scan_out`` between two rises of phase *k*, within 1.6 ns (40% of the shift cycle) of the rise. A bit presented and a bit strobed at a time with no rising phase edge, once each 4 ns, serve every chain together, which is how the project's own scan shift simulation drives them.
#. To capture, lower ``scan_en`` in a pause (see below) after the last round of the load, run one turn of the four phases, from phase 0 to phase 3, and raise ``scan_en`` again in a pause after that turn. The functional paths between registers of different phases are timed between their phases' edges. Then unload while the next pattern loads.
#. To leave test, stop ``scan_clk`` low with ``clk`` stopped, lower ``test_mode``, start ``clk`` and apply both resets. A scan load leaves every register in an arbitrary state.

``scan_en`` changes in test mode only while ``scan_clk`` is stopped low, in a pause that follows a phase 3 pulse, the last of a round of four. The pause lasts four ``scan_clk`` periods longer than the normal 1 ns, so the next rise of ``scan_clk`` comes at least 5 ns after the rise of the phase 3 pulse. ``scan_en`` must be settled at the port within 1.6 ns (40% of the shift cycle) of that rise. The phase counter does not advance while ``scan_clk`` is stopped, so the first pulse after the pause is phase 0. The block's shift and capture constraints time ``scan_en`` for this pause alone.

A bit comes out at ``scan_out`` inverted when the chain holds an odd number of inversions, counting those of the top's part in the top's file and those of each tile chain that it passes in the tile's file. Chain *b* of the top for *b* below 32 is chain *b* mod 4 of tile *b* div 4 and has no top register of its own.

.. list-table:: Chains of the top
   :header-rows: 1
   :widths: 24 20 28 28

   * - ``scan_in`` and ``scan_out`` bits
     - Phase
     - Registers
     - Contents
   * - 0 to 31
     - tile mod 4
     - 1,586 each
     - one tile chain
   * - 32
     - 0
     - 1,512
     - top registers
   * - 33
     - 0
     - 1,513
     - top registers
   * - 34
     - 1
     - 1,511
     - top registers
   * - 35
     - 1
     - 1,511
     - top registers
   * - 36
     - 2
     - 1,510
     - top registers
   * - 37
     - 2
     - 1,510
     - top registers
   * - 38
     - 3
     - 1,509
     - top registers
   * - 39
     - 3
     - 1,509
     - top registers

The 40 chains hold 1,509 to 1,586 registers, a spread of 4.9%, and a full load takes 1,586 shift cycles, 6.344 us. The lengths of the top's own chains come from the scan stage of this build, and the chain files stay the reference.

Timing views
------------

The timing views cover ``clk`` alone, because ``test_mode`` and ``scan_en`` are held low by the functional constraints. Those two inputs have no arc, nor do ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``, which the block does not use. ``rst_n`` and ``cfg_rst_n`` have a setup arc and no hold arc.

The ``cfg_clk`` output has an arc from ``clk`` in each view: a ``rising_edge`` arc, since ``cfg_clk`` rises and falls after rising edges of ``clk``, with its early figures in the group with ``sdf_cond : "1'b1"`` and its late figures in the other, as the view's other arcs have them. The timing-model writer models no clock path to an output, so these two groups are measured by the timer in the session that writes the view, on the routed block with the SPEF of the view's corner and the functional constraints less the port driver, at eight loads from 1.6 to 184 fF on the port. ``scripts/add_clock_arc.py`` then adds them to the view, and marks each added group and its table template with a comment ``generated by scripts/add_clock_arc.py``. The table index is the load set on the port plus the pin's own capacitance in the view (12.0 fF), because the timer adds the two.

.. list-table:: ``clk`` to ``cfg_clk``, ps, at 11.52 fF on the port (the least load in brackets)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - Rise, early
     - Rise, late
     - Fall, early
     - Fall, late
     - Rise slew, late
     - Fall slew, late
   * - slow
     - 307.6 (293.2)
     - 355.7 (339.7)
     - 310.7 (298.0)
     - 362.0 (347.9)
     - 92.5
     - 81.8
   * - typical
     - 224.7 (212.9)
     - 259.5 (246.5)
     - 225.5 (214.4)
     - 263.0 (250.7)
     - 75.3
     - 70.8
   * - fast
     - 179.2 (168.8)
     - 206.7 (195.2)
     - 178.8 (168.6)
     - 208.5 (197.2)
     - 66.9
     - 64.9

Early and late differ by the 5% derates of the constraints and by the spread of the tree. The chip times logic clocked from the port with a generated clock on the block's pin, for instance ``create_generated_clock -name cfg_clk -source [get_pins U/clk] -divide_by 2 [get_pins U/cfg_clk]`` for an instance ``U``, with clocks propagated. Its latency then comes from the arc: at the slow corner the timer gives 291.0 ps early and 337.7 ps late for the rise at the least load. The AXI4-Lite arcs of the view are given from ``clk`` as well, so the master's paths to and from the AXI ports are timed between the generated clock and ``clk``.

Constraint files
----------------

The project's own constraint files take their port budgets from the mean clock arrival at the registers, through the procedure ``at_mean_arrival`` of the sign-off installation. The hand-off does not carry them. Its files ``sju_cluster_MODE.sdc`` and ``sju_tile/sju_tile_MODE.sdc`` are written instead by OpenSTA (``flow/handoff_sdc.tcl``): the project's file of the mode is read on the final netlist with the slow SPEF, clocks propagated, and the constraints are written back as the timer holds them. Every budget is then a number, with ``-reference_pin`` naming the register whose clock arrival the budget counts from, which the procedure chose at the slow corner. The top's files are written with the tile's slow view in place of the tile. ``make handoff`` reads each written file back in a fresh session without the procedure file, and fails where it gives a warning or where its worst setup or hold slack differs from that of the project's file:

.. list-table:: Worst slack, ps, slow corner, project's file and written file read back
   :header-rows: 1
   :widths: 30 35 35

   * - Level and mode
     - Setup
     - Hold
   * - tile, func
     - 0.892 / 0.892
     - 19.236 / 19.236
   * - tile, shift
     - 4.228 / 4.228
     - 19.524 / 19.524
   * - tile, capture
     - 0.891 / 0.891
     - 19.236 / 19.236
   * - top, func
     - 10.989 / 10.989
     - 19.315 / 19.315
   * - top, shift
     - 111.115 / 111.115
     - 19.315 / 19.315
   * - top, capture
     - 111.115 / 111.115
     - 19.315 / 19.315
   * - top, mbist
     - 10.989 / 10.989
     - 19.315 / 19.315

The figures are those of the hand-off of the layout of commit 223b1b4 (run record Build of 223b1b4), made with the constraint files of that build.

The written files keep no comments of the project's files; those are in ``constraints/`` of the project. The SRAM timing in every view rests on the macro's single typical view and is an estimate. The chip must check the block again with the timing of its real SRAM.

Shift timing
------------

The views hold ``test_mode`` and ``scan_en`` and time ``clk`` alone, so the chip times the scan ports in shift from the netlists and parasitics of the hand-off, flat, with the block's own shift constraints. Its timer:

#. reads the cell Liberty of the corner (the ASAP7 R, L and SL libraries) and ``fakeram_256x128.lib``, but not ``sju_tile_*.lib`` or ``sju_cluster_*.lib``, whose arcs cover ``clk`` alone;
#. reads ``sju_tile/sju_tile.v`` and ``sju_cluster.v`` beside its own netlist and links, so that each block and each of its eight tiles (``u_tile0`` to ``u_tile7``) is a hierarchical instance;
#. reads ``sju_cluster_CORNER.spef`` with ``-path`` the block's instance, and ``sju_tile/sju_tile_CORNER.spef`` once for each tile with ``-path`` the block's instance and the tile's (``U/u_tile0`` and so on);
#. takes from ``sju_cluster_shift.sdc`` the clocks ``scan_clk`` and ``shift_clk0`` to ``shift_clk3`` (generated on ``u_clock_reset.g_phase[k].u_shift_gate.u_icg/GCLK`` with the edges given there), the uncertainties, the derates, the case analysis of ``test_mode`` to 1 and the two multicycle paths from ``scan_en``, with each pin name prefixed by the block's instance and each ``get_ports`` of the block turned into ``get_pins`` of the instance. ``scan_clk`` is created on the chip's own source of that pin, the multicycle paths are set from the chip's own source of ``scan_en``, and all clocks are propagated;
#. leaves out the block's ``set_input_delay`` and ``set_output_delay`` lines, which are the block's budgets at its ports, and times the chip's own paths to and from ``scan_in[b]`` and ``scan_out[b]`` against the phase that clocks the bit: ``scan_in[4t+c]`` and ``scan_out[4t+c]`` belong to tile *t* on phase *t* mod 4, and ``scan_in[32+2k]``, ``scan_in[33+2k]`` and the same bits of ``scan_out`` to the top's two chains on phase *k* (``sju_cluster_chains.json`` gives the same in its ``blocks`` and ``phase`` fields). ``scan_en`` is timed from the phase 3 pulse before the pause, ``shift_clk3``, to every ``SE`` pin, with the setup at the second edge of each phase and the hold at its pulse before the change, as the block's shift file times it. The block's capture file is the same as its shift file, so this run covers capture as well.

The paths from ``scan_in`` into the first register of each chain and from the last register to ``scan_out`` then run through the tile's own netlist and SPEF, which no view of the block models. The block's files give the budget that the block was closed against: 40% of the 4 ns shift cycle at its ports, against the mean clock arrival of the phase, and for ``scan_en`` 40% of the shift cycle after the phase 3 pulse.

This was tried on an earlier build with the layout files of commit 223b1b4, which had 36 chains and a shift file that held ``scan_en`` at 1 by case analysis, on the block alone at the slow corner, with ``sju_cluster`` itself as the top, the tiles as netlists with their SPEF and that build's ``sju_cluster_shift.sdc`` read as written. The timer found 36 endpoints timed from the ``scan_in`` ports, in the tiles and in the top, with a worst setup slack of 2,053 ps and hold slack of 72 ps against the block's budgets, and the block's worst slack overall stayed at 111 ps setup and 19 ps hold, as with the tile views.

The kit's sequential Liberty conditions the clock gate's arc from ``CLK`` to ``GCLK`` with ``when : "(ENA) + (!ENA * SE)"``. A timer that reads those files as they are can disable that arc and carry only a falling edge to the registers behind the lanes' clock gates (``g_lane[i].g_used.u_gate.u_icg``), so it times nothing from or to them in shift. Most registers of a tile sit behind those gates. The sign-off timer reads the sequential files with the ``when`` lines of the clock gates removed, and then finds every endpoint constrained in shift. The chip's timer must read them the same way. The trial above read the files as they are, with ``SE`` held at 1, and its timer disabled the arc, so only 12 of that build's 36 ``scan_out`` bits had a timed path (``scan_out[4t+1]`` of each tile and ``scan_out[32]`` to ``[35]``, worst setup slack 2,063 ps, hold 121 ps), and the chip must not take the silence of the others as met.

Clocks
------

``clk`` is the core clock, 714 ps at the SS corner. ``cfg_clk`` is generated inside the block from ``clk`` and leaves on the output port of that name. The two are one clock group, and paths between them are timed. The AXI4-Lite master must run on that port's clock, or on its phase at the boundary. No other clock of the chip may drive the AXI4-Lite port.

The test clock ``scan_clk`` comes from a test bump and is asynchronous to ``clk``. It must be a 1 GHz shift reference with a 50% duty cycle. The block divides it into four 250 MHz phases, each a pulse of the reference, rising 1.0 ns apart. Each phase's high time is the reference's high time, and any error in the reference period moves the offset between phases by the same amount, so it is counted against the 100 ps that the phase offsets may spread as routed. ``scan_clk`` must be held low outside the test modes.

``test_mode`` may change only while ``clk`` and ``scan_clk`` are stopped low and ``cfg_clk`` is low. After ``test_mode`` rises, it passes a two-register synchronizer on ``scan_clk`` before the phase counter starts, so phase *k* first rises at the (3+\ *k*)\ th rising edge of ``scan_clk`` and then at every fourth edge. ``scan_en`` is 1 in shift and 0 in capture. It changes only in a pause of ``scan_clk`` after a phase 3 pulse, as given under Scan test protocol, and the block times it in both modes with 40% of the shift period at the port after that pulse. In the test modes the ``cfg_clk`` output carries shift phase 2, a pulse of half a reference period every four periods. A scan load leaves every register in an arbitrary state, so both resets must be applied after the return to functional mode.

Memory BIST runs on ``clk`` in functional mode (``test_mode`` low) and is started over AXI4-Lite.

Reset sequencing
----------------

``rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and released synchronously inside the block. ``clk`` must run while a reset is asserted, and a reset must stay low for at least one ``clk`` cycle for ``rst_n`` and one ``cfg_clk`` cycle for ``cfg_rst_n``. A shorter ``rst_n`` pulse can reset the top units and the tiles at different edges, with no edge at which all are in reset, and a shorter ``cfg_rst_n`` pulse can close the AXI4-Lite port without resetting the logic behind it. The core logic reset falls at the synchronizer's output as soon as ``rst_n`` falls. The reset register of each top unit takes it at the next ``clk`` edge, and that of each tile one edge later, so the top's registers are reset from the second ``clk`` edge after ``rst_n`` falls and the tiles' from the third. An edge that closely follows the fall may miss it, which puts both one edge later. The configuration registers are reset about four ``cfg_clk`` edges after ``cfg_rst_n`` falls. ``cfg_clk`` is held low while both resets are asserted together and runs while either is released, so the AXI4-Lite master sees no clock during a full reset. The two resets may be released in either order, and the configuration logic takes its reset at the first ``cfg_clk`` edges after the divider restarts.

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

Static IR drop
--------------

``make handoff`` runs ``make handoff-ir`` (``flow/ir_handoff.tcl`` and ``scripts/ir_handoff_summary.py``), which solves each level's grid at the typical corner and 0.7 V. The top is fed at the 760 bump points that its power grid stage writes and the tile over its M6 supply pins, and each tile instance of the top draws the tile's own power at the same workload. The figures below come from the build of commit ebc40e2, at the power that the sign-off run on e64aa98 recorded. The sign-off command's ir check judges the functional drop and ``make own-ir`` the shift drop, so these reports are figures for the chip team, not a check.

The flow leaves no activity file of the testbench's workload. The functional activity is therefore a uniform toggle rate on register outputs and data inputs, set for each level so that its power equals its power figure in ``runs/signoff.csv``: 15.77 mW for the tile (0.043 toggles a cycle) and 281.80 mW for the top, of which 126.1 mW are the eight tiles, 48 mW the sixteen SRAMs at the 3 mW estimate and 107.7 mW the top's own cells (0.41 toggles a cycle). The drop follows the recorded total, not the workload's spread over the die. The shift activity is that of ``flow/ir_shift.tcl``: half the registers and the scan inputs toggle on every edge of their 4 ns phase, and the SRAMs draw only the clock pin power of their Liberty model. A static drop is linear in the current, so the figure at 1.25 times the power is 1.25 times the drop. The top's functional figures rest on the 3 mW SRAM estimate and are estimates.

.. list-table:: Worst static drop, percent of 0.7 V (mV in brackets)
   :header-rows: 1
   :widths: 22 10 16 16 36

   * - Level, workload
     - Rail
     - At the power
     - At 1.25 times
     - Where
   * - tile, functional (15.77 mW)
     - VDD
     - 0.646% (4.52)
     - 0.807%
     - (72.44, 2.97) um, ``clkbuf_leaf_28_clk``
   * - tile, functional
     - VSS
     - 0.678% (4.75)
     - 0.848%
     - (24.84, 74.52) um, ``clkbuf_leaf_50__06345_``
   * - top, functional (281.80 mW, estimate)
     - VDD
     - 1.458% (10.20)
     - 1.822%
     - (234.79, 39.42) um, supply pin of ``u_tile5``
   * - top, functional (estimate)
     - VSS
     - 1.256% (8.79)
     - 1.570%
     - (248.56, 242.46) um, ``load_slew23976`` beside bank 6's SRAM
   * - both levels, functional
     - VDD / VSS
     - 2.104% / 1.934%
     - 2.629% / 2.418%
     - tile share 31% / 35%
   * - tile, shift (6.73 mW)
     - VDD
     - 0.292% (2.04)
     - 0.365%
     - (78.06, 1.89) um, ``g_lane[1].g_used.out_data[22]``
   * - tile, shift
     - VSS
     - 0.253% (1.77)
     - 0.316%
     - (26.57, 77.22) um
   * - top, shift (119.83 mW)
     - VDD
     - 0.608% (4.26)
     - 0.760%
     - (234.79, 39.42) um, supply pin of ``u_tile5``
   * - top, shift
     - VSS
     - 0.443% (3.10)
     - 0.554%
     - (220.10, 141.48) um, below bank 5's SRAM
   * - both levels, shift
     - VDD / VSS
     - 0.900% / 0.696%
     - 1.125% / 0.870%
     - tile share 32% / 36%

At the functional workload the tile's drop is within its 0.8% and the top's within its 1.6%, and the two levels together stay within the 3% a rail at 1.25 times the power, with 0.37 points to spare on VDD. In shift both levels together reach 1.13% on VDD and 0.87% on VSS at 1.25 times the power. The top's worst VDD node is the supply pin of ``u_tile5`` in the lower tile row, where the tile's current enters, and its worst VSS node lies in the spine beside bank 6's SRAM. The sign-off command's own check on the simulated workload gave 0.76% on VDD and 0.64% on VSS in the tile, and 1.469% and 1.191% at the top on the layout of ebc40e2 (ir check alone; 1.645% and 1.312% on e64aa98, before the M5 straps at the row ends).

The reports (``sju_tile_func.txt``, ``sju_tile_shift.txt``, ``sju_cluster_func.txt``, ``sju_cluster_shift.txt``), the summary ``ir_summary.txt`` and the drop maps of the top (``sju_cluster_func_VDD.png`` and the three others) are in the hand-off folder under ``ir``. The maps average the drop over bins of a few micrometres, so their hottest colour can lie below the worst node that the reports give.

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
