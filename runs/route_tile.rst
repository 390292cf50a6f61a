Tile back end: clock tree, routing and hand-off views
=====================================================

The tile was taken from placement to GDS on the netlist synthesized from the current RTL (22,967
cells, 6,344 registers, 3,613.0 um\ :sup:`2`). The floorplan sizes this netlist to a 78.03 um
tile, 1.08 um wider than the tile of the placement record, and placement meets the clock with
5.2 ps to spare. From the tree on, timing is read with the slow and fast libraries loaded
together, 5% OCV and the functional constraints. After the tree the constraints are read again,
so that the port budgets count from the mean arrival of the built tree.

Stages
------

Each stage reads the database of the one before and saves its own database and DEF in
``build/sju_tile/pnr``. The figures below are the flow's own, on estimated wires up to global
routing and on extracted wires after it.

.. list-table::
   :header-rows: 1
   :widths: 24 13 12 15 12 12 12

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cells
     - Hold buffers
     - SLVT
   * - placement
     - +5.2 ps
     - 0
     - -7.5 ps, ideal clock
     - 24,542
     - 0
     - 3.3%
   * - port buffers, tree, hold
     - +2.4 ps
     - 0
     - +10.1 ps
     - 25,481
     - 557
     - 9.0%
   * - global route
     - +1.8 ps
     - 0
     - +10.3 ps
     - 25,561
     - not counted
     - 8.3%
   * - detailed route
     - +0.8 ps
     - 0
     - +8.1 ps
     - 25,561
     - not counted
     - 8.3%
   * - routed repair, final
     - +4.2 ps
     - 0
     - +10.4 ps
     - 25,576
     - 639
     - 8.1%

The final layout holds 4,327 um\ :sup:`2` of cells in the 5,756 um\ :sup:`2` core (75%). Global
routing ends without overflow, its tightest area at 84% of what detailed routing can fill, and
detailed routing ends with no violation on M1 to M6. The hold buffers take 1.1% of the cell area,
against the 7% that the specification allows.

Port buffers
------------

Every input that feeds logic gets a BUFx4 SLVT behind its pin (240 of them), and these buffers are
kept out of later repairs, so that each port drives one known load. The repair after the tree had
otherwise taken out the buffers of ``ret_tag``, ``ret_valid`` and ``tuple_ready``, whose paths are
the tightest in the tile. Kept, they leave the tile with more setup and hold in hand than without
them, because the hold repair no longer pads these ports' nets.

Clock tree
----------

The tree is estimated with M5's resistance, since the platform prices an average clock wire at
51 ohm/um. SLVT buffers (x4, x8 and x12f, x16f at the root) drive the 6,344 clock pins below the
port and the two lane clock gates. The tree builder sizes both gates to ICGx3 and reaches them
117 ps before the last register, which leaves the gates' enables their setup. Skew is bounded at
30 ps and the register clock pins are aimed at a 50 ps slew.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - buffers
     - 134
   * - latency
     - 156 to 162 ps
   * - skew, by the tree builder
     - 5.4 ps
   * - spread of the registers by the timer, derates included
     - 32.0 ps
   * - largest slew at a register
     - 46.6 ps

Hold on port paths
------------------

Each input leaves the tile 150 ps before the edge with no minimum delay, so a register on a port
path has a narrow window between hold and setup once the derates of both clock paths are counted.
The return tag decode binds: a tag bit reaches ``return_write`` through two gates on one branch and
through an inverter and two gates on another, and both end on the same last gate::

    ret_tag[0] -> _35082_ (INV) -> _35111_ (AND4) -> return_write[18]   hold   -16.6 ps
    ret_tag[3] -> _35086_ (INV) -> _35087_ (AND3) -> _35111_ (AND4)     setup  +12.1 ps

The repair delays the register's own net, so every hold buffer there also lands on the late branch.
It took the setup it needed and then gave the change back, or, with a buffer on the tag port itself,
left ``return_write[9]`` 9.3 ps short of setup on the routed wires. Hold misses are now delayed
first at the pin nearest the register whose setup slack covers a buffer's delay (14 ps for the SLVT
BUFx2) and a margin, and the repair takes only what is left. The pin repair placed 528 buffers at
the tree stage.

Each mode holds ``scan_en`` still, so its own paths are cut while repairing, and the chains' shift
paths are timed through the freed scan muxes to get their hold buffers.

Routing and fill
----------------

Global routing uses M2 to M6 with a 25% cut in capacity. Detailed routing starts only when global
routing leaves setup within 25 ps and hold within 20 ps of zero. The decaps and fillers of every
flavour are placed ahead of detailed routing, because a decap's M1 shapes would break the spacing
to wires drawn before it. Gaps freed by the routed repair are filled with fillers alone.

The routed repair works on the router's extraction in rounds, each rerouting the touched nets and
extracting anew, until setup and hold each keep 3 ps. A layout that already keeps them passes
unchanged. On the first routed tile the router's extraction read setup 1.1 ps better and hold 0.1
ps worse than the sign-off extraction did.

Hand-off views
--------------

``make -f tools/pnr.mk handoff-tile`` collects the tile's views in ``build/sju_tile/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``sju_tile.v``
     - final netlist without taps, decaps and fillers
   * - ``sju_tile_slow.spef``, ``_typical``, ``_fast``
     - extracted parasitics, one rule set for every corner
   * - ``sju_tile_func.sdc``, ``_shift``, ``_capture``
     - constraints of each mode
   * - ``sju_tile.lef``
     - abstract with every used layer blocked, pins on M5 and supplies on M6
   * - ``sju_tile_slow.lib``, ``_typical``, ``_fast``
     - timing views, each written in a session of its own corner from constraints without the
       port driver
   * - ``final.def``, ``final.gds``
     - routed layout, the GDS with the cells as instances
   * - ``sju_tile_chains.json``
     - the four chains as traced in the routed layout

The netlist held every filler and tap until commit 170d83a, because those cells have no timing
view and ``write_verilog -remove_cells`` could not find them by name. The finish stage now deletes
them from the block after the database, DEF and SPEF are written.

The same LEF and Liberty files replace the placed views in ``build/sju_tile/abstract``. Clock to
``tuple_valid[0]`` at the smallest load reads 183 ps in the slow view, 137 ps in the typical and
112 ps in the fast.

Settings
--------

The stages after placement read these entries of a level's settings file besides those of the
earlier stages.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Entry
     - Tile
     - Use
   * - ``port_buffer``
     - BUFx4 SLVT
     - kept buffer behind each input that feeds logic
   * - ``timing_corners``
     - slow fast
     - libraries loaded together from the tree on
   * - ``clock_wire_layer``
     - M5
     - resistance of the estimated clock wires
   * - ``clock_buffers``, ``clock_root_buffer``
     - SLVT BUFx4 to x16f
     - tree cells
   * - ``cts_setup_margin``
     - 25 ps
     - setup kept by the repair after the tree
   * - ``hold_margin``, ``route_hold_margin``
     - 10 ps, 5 ps
     - hold kept after the tree and on global routes
   * - ``hold_buffer``, ``hold_buffer_delay``
     - BUFx2 SLVT, 14 ps
     - cell and setup allowance of the pin repair
   * - ``hold_buffer_share``
     - 0.07
     - largest share of the cell area in hold buffers
   * - ``route_setup_floor``, ``route_hold_floor``
     - -25 ps, -20 ps
     - worst slack at which detailed routing may start
   * - ``antenna_diode``
     - none
     - diode for antenna repair
   * - ``eco_setup_margin``, ``eco_hold_margin``
     - 8 ps, 6 ps
     - margins of each routed repair round
   * - ``eco_setup_target``, ``eco_hold_target``, ``eco_rounds``
     - 3 ps, 3 ps, 4
     - slack at which the routed repair stops, and its most rounds
   * - ``decap_cells``, ``filler_cells``
     - every flavour
     - fill, decaps first

The skew bound and the slew aim of the tree are passed by the make file, as they are options of
the tree builder in use. The kit has no antenna rules, so the antenna check finds nothing on the
tile. The whole back end, from netlist to views, takes under two minutes with four threads.
