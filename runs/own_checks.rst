Own checks: routed tile, placed top
===================================

The sign-off command leaves some targets unmeasured. The project's own checks cover them: a scan
shift through every chain, a four-state run in which no control output is unknown after reset,
the spacing of the shift phases, the SLVT share and the hold buffer area, chain balance, the
shift-mode static drop, flat timing of the top with its eight tiles, and the memory BIST on a gate
netlist. Utilization and the channels between tiles are read from the floorplan check, which
already measures them.

``make own-checks`` runs all of them on the latest layout of each level (``final``, then
``route``, ``cts``, ``place``) and fails if any one fails or cannot run. ``make own-checks-negative``
runs each on a spoiled input and passes only when every one of them fails. The top Makefile takes
both targets with the line ``include scripts/checks.mk``. Results land in ``build/checks/``.

This run is at commit 199972e, and the reset check was run again after the interface change that
its findings give. The tile was routed (``final.def``, ``final.v`` and
``final_*.spef`` of the tile). The top was placed, with no clock tree, no hold repair and no
parasitics (``place.def``), and has no final netlist, so the BIST ran on its synthesized netlist.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - Script
     - Limit and basis
   * - scan shift
     - ``check_scan_shift.py``
     - 128 bits of a pseudo-random pattern at ``scan_out`` after exactly the chain's length, with
       the chain's inversions, on every chain of each level, four-state, kit cell models
   * - chain balance
     - ``check_chain_balance.py``
     - longest minus shortest within 5% of the longest, over the level's own chains
   * - SLVT share, hold buffers
     - ``check_cell_mix.py``
     - SLVT at most 32% of cells; buffers named ``hold*`` under 7% of cell area, judged only after
       hold repair
   * - utilization, channels
     - ``check_floorplan.py``
     - tile 72% within 3 points; channels between tiles at most 10 um
   * - unknown outputs
     - ``check_x_reset.py``
     - every ready and valid output, each last output while its valid is high, ``cfg_clk``,
       ``scan_out`` and the tiles' ``req_valid`` and ``lane_busy`` known from 5 cycles after reset,
       over 200 idle cycles, light traffic and 200 idle cycles, on the RTL
   * - phase offsets
     - ``phase_offsets.tcl``, ``check_phase_offsets.py``
     - mean arrival of each shift phase at its registers and tile clock pins, adjacent phases
       1.0 ns apart within 100 ps, at the slow, typical and fast corners
   * - shift IR drop
     - ``ir_shift.tcl``, ``check_ir_shift.py``
     - half the registers toggling on their phase, drop at 1.25 times that power within 3% a rail
       for both levels together, shared as 1.0% for the tile and 2.0% for the top
   * - flat timing
     - ``flat_timing.tcl``, ``check_flat_timing.py``
     - no negative setup slack at the slow corner and no negative hold slack at the fast corner,
       in every mode, with each level's parasitics
   * - memory BIST
     - ``check_bist_netlist.py``
     - the testbench's two ``+test=bist`` runs end in ``BENCH PASS`` on the gate netlist, the
       tiles as RTL

A static drop is linear in the current, so the drop at 1.25 times the power is taken as 1.25 times
the drop at the power. The tile's shift power is given to each tile instance of the top. The
shares keep the functional split of the limits (0.8% and 1.6% of 2.4%). The top is fed at the bump
points that its power grid stage writes, and the tile over the whole of its top layer.

Chain definition
----------------

The scan stage stitches the chains but writes no definition of them, so ``flow/write_chains.tcl``
traces them in a layout and writes ``chains.json`` together with the netlist that they belong to.
A chain is followed from its ``scan_in`` bit through buffers and inverters to each ``SI`` and on
from that register's ``QN``, and through a tile from its ``scan_in`` pin to the same ``scan_out``
pin. For the hand-off it is run on each level's final layout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Contents
   * - ``bit``, ``scan_in``, ``scan_out``
     - chain number and its ports
   * - ``registers``
     - the chain's own registers from ``scan_in`` to ``scan_out``
   * - ``inversions``
     - inversions along the chain, one for each register (every SDFH shifts ``SI`` to ``QN``) and
       one for each inverter between them
   * - ``blocks``
     - at the top, the tile instance, the tile chain that the chain runs through and its phase
   * - ``phase``
     - the shift phase whose gate clocks the chain's first register
   * - ``fault``
     - empty, or where the trace stopped

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 14 46 20

   * - Check
     - Level
     - Figure
     - Verdict
   * - scan shift
     - tile
     - 4 chains of 1,548 registers, 128 bits each
     - pass
   * - scan shift
     - top
     - 36 chains of 1,548 to 2,917 registers, two of them inverting
     - pass
   * - chain balance
     - tile
     - 1,548 to 1,548, 0.0%
     - pass
   * - chain balance
     - top
     - 2,768 to 2,917, 5.1%
     - fail
   * - SLVT share
     - tile
     - 1,781 of 25,558 cells, 7.0%
     - pass
   * - SLVT share
     - top
     - 20,019 of 84,421 cells, 23.7%
     - pass
   * - hold buffers
     - tile
     - 748 buffers, 65.1 of 4,212.9 um2, 1.55%
     - pass
   * - hold buffers
     - top
     - none before hold repair
     - no verdict
   * - utilization
     - tile
     - 75.8% of the rows
     - fail
   * - channels
     - top
     - 9.88 um
     - pass
   * - unknown outputs
     - tile
     - 0 of 472 cycles
     - pass
   * - unknown outputs
     - top
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` unknown in 2 of 473 cycles
     - fail
   * - phase offsets
     - top
     - 530 to 1,538 ps at the slow corner, unbuffered
     - no verdict
   * - shift IR drop
     - tile
     - 0.33% on VDD, 0.20% on VSS at 1.25 times 6.42 mW
     - pass
   * - shift IR drop
     - top
     - 10.90% on VDD, 2.92% on VSS at 1.25 times 25.71 mW and eight tiles
     - fail
   * - shift IR drop
     - both
     - 11.23% on VDD, 3.12% on VSS
     - fail
   * - flat timing
     - both
     - setup -163.0 ps (``cfg_clk`` output), hold -10.1 ps (``fill_data`` inputs), tiles
       extracted and the top not, ideal clocks
     - no verdict
   * - memory BIST
     - top
     - 0 of 2 runs pass on the synthesized netlist
     - fail

A check without a verdict counts as failed in ``own-checks``.

Findings
--------

``tuple_last`` is loaded with the tuple data and has no reset, so it is unknown until a lane has
sent its first record, and in the top a slot whose lane never carried a stream keeps it unknown.
The first run judged every last output in every cycle and failed on this at both levels (214 of
472 cycles in the tile, all 473 in the top). The interface now states that data and last carry no
meaning while valid is low, so a last output is judged only while its valid is high.

After ``rst_n`` and ``cfg_rst_n`` are released together, ``axi_awready``, ``axi_wready`` and
``axi_arready`` are unknown for one ``cfg_clk`` cycle, about 7 ``clk`` cycles after the release. The
divider holds ``cfg_clk`` still while both domains are in reset, so the plain synchronizer stages
inside ``u_clock_reset.u_cfg_port`` never sample the low reset, and their power-up value is shifted
into the port gate at the first edges. The gate can therefore open one ``cfg_clk`` cycle before the
fifth edge that the interface gives. The AXI registers are already reset by then. Clearing those
stages with the asynchronous reset, or shifting a constant 1 into the gate, would make the edge
fixed. The testbench sees the same edge on the gate netlist, which is why both BIST runs fail::

   ERROR 13.298 ns cycle 19: AXI ready or valid high at cfg_clk edge 4 of the reset's release (aw x w x ar x b 0 r 0)
   NOTE 1948.595 ns cycle 2729: BIST_STATUS 00000001 BIST_FAIL 00000000

The BIST itself runs through on the netlist. The clean run ends done without a failure, and the
run with two stuck bits reports banks 3 and 9, and bank 9 at row 77 in element 1 as the first
(``BIST_STATUS 02080003``, ``BIST_FAIL 000094d9``).

The top's four chains differ by 149 registers (5.1%), as the floorplan check also reports. The
tile's chains are about half as long as the top's, so the top's chains set the shift time.

The top's shift drop on VDD falls from about 51 mV at the south edge to 18 mV at the north. The
lower row of tiles sees 55 to 61 mV and the upper row 20 mV, while VSS stays between 5 and 8 mV
everywhere. Fed over the whole of M9 instead, both rails drop about 1.6% and evenly, so the
difference lies in how the bump points reach the grid. A fault at the mirrored tiles bears on it.
Their M6 supply pins lie at y = 5.13 um (VDD) and 10.53 um (VSS) modulo the 10.8 um pin pitch, but the M6 to M7 vias that the
grid puts over them lie at 4.05 and 9.45 um, 1.08 um lower, which is the height of the lower row
above the die's edge. Over the upper tiles the vias and pins agree (0.81 and 6.21 um). Fed at the
centres of the M9 straps, the drop analysis stops on this::

   [WARNING PSM-0038] Unconnected shape on net VDD at (70.416um, 4.986um) - (148.446um, 5.274um), layer: M6.
   [ERROR PSM-0069] Check connectivity failed on VDD.

Two rows of feed points also lie off their own straps: the VDD points at y = 284.57 um are above
the VDD M9 straps, which end at 280.57 um, and the VSS points at y = 34.57 um are below the VSS M9
straps, which start at 36.97 um. The figure rests on a placed database with estimated wires and
no clock tree, and is to be read again with the functional drop of the routed top.

The routed tile fills 75.8% of its rows, above the 75% that the floorplan allows.

Before the top's clock tree each phase gate drives all its registers unbuffered, so the phase
offsets (1,307, 530, 1,538 and 625 ps at the slow corner) show only the unequal loads of the
gates. Phase 2 also reaches the registers on ``cfg_clk`` through the ``cfg_clk`` mux, which as
placed arrive 7.3 ns before the rest of the phase, so the tree has to balance that branch as well.

Negative demonstration
----------------------

``make own-checks-negative`` writes each spoiled input with ``scripts/bad_inputs.py`` and runs the
check on it. Every check failed, and the target passed.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Check
     - Spoiled input
     - Report line
   * - scan shift
     - tile definition with one register fewer in chain 2 and one inversion more in chain 1
     - ``FAIL scan shift sju_tile: 2 of 4 chains shift 128 bits through 1547 to 1548 registers``
   * - chain balance
     - tile chain 3 cut to 90%
     - ``FAIL chain balance sju_tile: 4 chains of 1393 to 1548 registers, spread 10.0%``
   * - SLVT, hold buffers
     - tile netlist with every cell SLVT and 4,000 buffers named ``hold*``
     - ``FAIL SLVT share sju_tile: ... 86.5%``, ``FAIL hold buffers sju_tile: ... 10.24%``
   * - unknown outputs
     - tile RTL never reset
     - ``FAIL unknown outputs sju_tile: 800 of 800 cycles with an unknown control output``
   * - phase offsets
     - slow-corner arrivals with phase 2 150 ps late, marked as after the tree
     - ``FAIL phase offsets: worst 387.7 ps from 1000 ps``
   * - shift IR drop
     - tile report with five times the drop
     - ``FAIL shift IR drop sju_tile: 1.62% on VDD and 1.00% on VSS ... share 1.0%``
   * - flat timing
     - functional constraints at 450 ps
     - ``FAIL flat timing: worst -240.1 ps ..., 5068 failing endpoints``
   * - memory BIST
     - SRAM model that stores bit 0 inverted
     - ``clean BIST: BIST_STATUS ffff0003, expected 00000001``

Utilization and channels come from the floorplan check, whose failing runs stand in the record
"Floorplan check on bad inputs".

The phase, IR and flat timing checks already fail, or give no verdict, on the real inputs. Their
spoiled inputs show that the limit itself fires: the phase check on arrivals that claim a tree,
the IR check on a tile that passes until its drop is raised, and the flat check on a failing
count that grows from 1 to 5,068.

Routed levels
-------------

``make own-checks`` ran on a clean checkout at 8277a1b, built from synthesis to both levels' GDS
with four threads, on the final netlists, SPEF and DEF of both levels. Eight of the nine groups
passed::

    PASS scan shift sju_tile: 4 of 4 chains shift 128 bits through 1586 to 1586 registers (0 inverting)
    PASS scan shift sju_cluster: 36 of 36 chains shift 128 bits through 1586 to 3050 registers (1 inverting)
    PASS chain balance sju_cluster: 4 chains of 2956 to 3050 registers, spread 3.1%, limit 5%
    PASS SLVT share sju_cluster: 17841 of 74104 cells, 24.1%, limit 32% (24 macros and blocks left out)
    PASS hold buffers sju_cluster: 4811 buffers, 415.5 of 10526.3 um2, 3.95%, limit 7%
    PASS utilization 72.0% of the rows (4353 of 6047 um2), target 72% within 3 points
    PASS channels between tiles 9.94 to 9.94 um, limit 10 um
    PASS phase offsets: worst 18.0 ps from 1000 ps (slow, blocks of phases 2 and 3: 982.0 ps), limit 100 ps, 3 corners
    PASS shift IR drop, levels together: 1.11% on VDD and 0.86% on VSS, limit 3% a rail
    FAIL flat timing: worst -0.8 ps (setup in func at slow), 18 failing endpoints over 8 mode and corner runs
    PASS memory BIST on the netlist: 2 of 2 BIST runs pass on build/sju_cluster/pnr/final.v

The tile's SLVT share is 8.2% and its hold buffers take 1.25% of its cell area. No control output
of either level is unknown after reset.

The flat timing misses were top-level input paths from ``fill_data`` to the fill registers (nine in
``func`` and nine in ``mbist`` at the slow corner), for example::

    failing top -0.769531 from fill_data[203] to u_memory.u_fill.g_data[6].data_register[11]$_DFF_P_/D

Every path inside a tile and across a tile's edge met (worst 12.4 ps inside, 43.4 ps across). The
SDC counts the port budgets from the register whose clock arrival lies nearest the mean over the
clock's registers. With the tiles as blocks, as in the flow and in sign-off, that register is
``u_memory.g_bank[0].u_bank.check_pending`` (386.1 ps) and the path meets by 8.4 ps. In the flat
netlist the tiles' registers joined the mean, the reference became a register in ``u_tile4``
(395.3 ps) and the input delay moved 9.2 ps later. The budget is the top's interface, so
``flow/flat_timing.tcl`` now leaves the tiles' registers out while it reads the SDC. On the same
build (8 runs, 2.5 minutes) every mode and corner then meets::

    func setup at slow: worst 10.8 ps (inside 12.4, across 43.4, top 10.8), 0 failing endpoints
    PASS flat timing: worst 9.9 ps (hold in shift at fast), 0 failing endpoints over 8 mode and corner runs

The reference register is then ``u_memory.g_bank[2].u_bank.bist_fail`` (383.8 ps). The spoiled SDC
of ``make own-checks-negative`` still fails the check.

The BIST check on the netlist passes ``+chains_inserted`` to the testbench, which then leaves
``scan_out`` unchecked: the inserted chains end on registers that functional mode does not reset, while
the RTL ties ``scan_out`` low. The unknown AXI4-Lite ready outputs that an earlier netlist showed at
the fourth ``cfg_clk`` edge after reset did not appear on this build; the cause described under
Findings above is still in the RTL.

``make own-checks`` ran again on a clean checkout at 4ac2cab, on the build of the fifth top sign-off
run (``runs/signoff_cluster.rst``), in 31 minutes. All nine groups passed, with the figures above
(flat timing worst 9.9 ps, hold in ``shift`` at fast; shift drop 1.11% on VDD and 0.86% on VSS)::

    own checks: 0 of 9 groups failed

On the clean checkout of 81b5073 used for the sixth top sign-off run, ``make own-checks`` ran beside
the tile's sign-off run and took 35 minutes. All nine groups passed with the same figures.

On the build of 223b1b4 (the clean build of the seventh top sign-off run), ``make own-checks``
ran beside the top's sign-off run and took 35 minutes. All nine groups passed::

    PASS scan shift sju_cluster: 36 of 36 chains shift 128 bits through 1586 to 3050 registers (1 inverting)
    PASS chain balance sju_cluster: 4 chains of 2956 to 3050 registers, spread 3.1%, limit 5%
    PASS SLVT share sju_cluster: 23994 of 76773 cells, 31.3%, limit 32% (24 macros and blocks left out)
    PASS hold buffers sju_cluster: 5976 buffers, 513.7 of 10941.1 um2, 4.70%, limit 7%
    PASS utilization 71.9% of the rows (4347 of 6047 um2), target 72% within 3 points
    PASS phase offsets: worst 16.9 ps from 1000 ps (slow, registers of phases 1 and 2: 1016.9 ps), limit 100 ps, 3 corners
    PASS shift IR drop, levels together: 1.12% on VDD and 0.94% on VSS, limit 3% a rail
    PASS flat timing: worst 8.0 ps (setup in func at slow), 0 failing endpoints over 8 mode and corner runs
    PASS memory BIST on the netlist: 2 of 2 BIST runs pass on build/sju_cluster/pnr/final.v
    own checks: 0 of 9 groups failed

The top's SLVT share rose from 24.1% at 8277a1b to 31.3%, 0.7 points under the limit. The top was laid
out again on the new tile's views; which repair added the SLVT cells was not looked into. The tile's share fell from 8.2% to 6.2% and its hold buffers from 1.25% to
0.91% of its cell area.
