Top placement: spine crossing, port resets and density
=======================================================

The top was placed on its synthesized netlist (47,508 cells, 11,008 registers) with the tile's
LEF and slow view written from the placed tile, the functional constraints at SS, 5% OCV and 20 ps
of setup uncertainty. The floorplan derives the outline from the tile: a 9.7 to 9.9 um channel
between tile columns on the 0.432 um placement grid, a spine of the 84 um SRAM row, 3 um
keep-outs and two 30 um bands, a 12 um band along the north edge for the configuration, clock and
test ports and the clock unit, and a 3:2 width. Each run below was judged on estimated wires after
placement and on the first global route, and the spine's middle cut was counted from the global
route segments. The netlist and constraints changed between runs as their owners mended them, so
each table row names what it was taken on.

Setup repair on the placed wires
--------------------------------

The first run only placed, repaired slew and load and legalized. The worst functional path ran
from a bank's read queue across the spine to a tile's return input, and the slew repair had
strung weak buffers along it::

    u_memory.g_bank[4].u_bank.u_queue.head_line[99]  ->  u_tile0/ret_data   slack -1280 ps

The tile had shown the same fault on a smaller scale, so setup repair was added to the placement
stage of both levels (see the tile's record). The spine paths then came within 73 ps, and the
worst functional ends were the handshake outputs of the ports.

Port reset synchronizers
------------------------

Every ``leader_ready``, ``fill_ready`` and ``tuple_valid`` output is forced low by the port enable
of its domain's reset synchronizer. The placer had put both core synchronizers beside the clock
unit in the north centre, 240 um from the west and east edges, and the enable crossed the die
within the 290 to 360 ps port budgets::

    u_clock_reset.u_core_reset.enable_stages[1]  ->  leader_ready[12]   slack -180 ps
    u_clock_reset.u_east_port.enable_stages[1]   ->  tuple_valid[14]    slack -155 ps

The floorplan now keeps the west synchronizer (``u_core_reset``) in a 6 um box in the middle of
the west edge and the east one (``u_east_port``) in the middle of the east edge. The forced
outputs ``leader_ready`` and ``tuple_valid`` left the list of failing ends at once, and
``fill_ready`` (-93 ps in that run) met once the density was lowered. Their asynchronous inputs have a whole period from the
north pins, and their synchronous reset reaches the clock unit's reset registers in one cycle.

Placement density
-----------------

The top's cells fill about 14% of the area that the blocks leave free, and the placer packed them
to the default target of 70% in the bands. Global routing then overflowed by 65,159 tracks, with
8.1% of the die above capacity. The target was lowered to 50%. Overflow fell to 43,155 tracks and
6.6% of the die, and the worst functional path inside the top came to -22 ps.

The floorplan check then found the upper band at 29.7 um, since the SRAM row is snapped to its
0.864 um grid inside a spine that had no room for the step. The spine was made one grid step
taller (151.2 um), and both bands are now at least 30 um. In the last run the worst functional
path inside the top is -16 ps, from a leader event counter, and the worst into a tile is -16 ps on
``u_tile3/ret_data``.

.. list-table:: Runs
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - Placement only
     - Setup repair
     - Synchronizers placed
     - Density 50%
     - Bands of 30 um
   * - functional worst slack, placed
     - -1280 ps
     - -180 ps
     - -117 ps
     - -22 ps
     - -16 ps
   * - worst slack, first global route
     - not taken
     - not taken
     - -272 ps
     - -172 ps
     - -170 ps
   * - global-route overflow
     - 73,868 tracks
     - 56,508 tracks
     - 65,159 tracks
     - 43,155 tracks
     - 30,220 tracks
   * - die above capacity
     - 8.3%
     - 10.0%
     - 8.1%
     - 6.6%
     - 6.2%
   * - nets across the middle cut
     - 3,315
     - 3,336
     - 3,165
     - 3,514
     - 3,302
   * - cell area
     - 79,310 um\ :sup:`2`
     - 79,896 um\ :sup:`2`
     - 79,913 um\ :sup:`2`
     - 81,927 um\ :sup:`2`
     - 81,729 um\ :sup:`2`
   * - die
     - 473.9 x 315.9 um
     - 473.9 x 315.9 um
     - 476.9 x 318.1 um
     - 476.9 x 318.1 um
     - 478.7 x 319.1 um

The functional figures leave out the forwarded ``cfg_clk`` port, which is timed as data against
its own clock. With ideal clocks the mux that drives it carries all 82 configuration registers, so
the port reads 165 to 812 ps late until a clock tree is built, and it is judged only then. The
first two runs also timed the shift phases into functional paths, through the gates that the clock
muxes became, until the constraints held them apart.

What remains
------------

The middle cut carries 3,165 to 3,514 nets against the 2,200 of the plan. Each bank's line goes to
both halves of every tile's return select, and the placer puts the west half of an east tile's
select beside the tile. The banks' lines then cross the middle (1,214 of the nets in the first
run) in place of one line a tile. M4 is over its usable tracks at the cut (1,014 routes on 950 in the last run)
while M6 and M2 have room. A fence for each half of the select, tried on an own synthesis of the
same RTL, kept every other cell out of the spine and left the die 60% over capacity, so it was
dropped. In the earlier runs the congestion lay at the lower channel mouths and in the lower band, while
the upper band, with as many cells, had almost none. In the last run 6.2% of the die is still over
capacity, the tightest area (125%) at 266, 136 um in a bank channel of column 2. Its cause is not
found yet.

With the routed estimate the return data into the tiles reads up to -170 ps (``u_tile5/ret_data``),
because the routes detour round the crowded band. The top chains are 2,768, 2,890, 2,875 and 2,917
registers long, a spread of 5.1% against the limit of 5%: phase 0 holds 120 registers fewer than
the others.
