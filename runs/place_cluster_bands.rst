Top placement: return selects, band heights and the tuple port
================================================================

The top was placed again on the netlist of commit 293ed87 (51,543 cells, 11,923 registers), with the
tile's views written from the routed tile of the same commit (78.03 um square, clock insertion 139 to
162 ps at SS). The first row of the table is the flow of the previous record on the netlist of commit
8cd21fd, which still read 6.7% of the die over capacity. Every run was judged on the first global
route after placement. The spine's middle cut is now counted between banks 7 and 8, where the west
half of the SRAM row meets the east half. It was counted at the west edge of tile 2 before, 5 um to the
east of that line.

Where the overflow lay
----------------------

The congestion report was summed by area of the die. On both netlists almost all of the overflow lay
in the lower band between x = 160 and 330 um (15,810 of 23,930 tracks on the new netlist), the upper
band had almost none, and M2, M4 and M6 carried most of it. The lower band's middle held about 6,400
cells of logic, against 400 bank registers. These were the and-or trees of the return selects of all
eight tiles. The placer puts both rows' selects there, so the lines of all sixteen banks meet in one
band and the upper tiles' chosen lines then cross the SRAM row.

Return selects
--------------

A select cell was found as part of the forward cone of a tile's select registers, up to the tile's
pins, and a half's cone was split from the other half's where the two meet. The placer treats every
region as a fence, whatever its type (inclusive, suggested or exclusive), so each way of steering the
selects also pushed other logic away:

* One region a tile half over the half of the spine that holds its banks: the regions overlap, and the
  legalizer left 6,061 cells unplaced.
* One region for each row and half: the bank logic and the arbiters were pushed to the die's ends,
  and the first global route started 2.7 million tracks short.
* A box over the middle of each half's eight banks, sized to the cells: 23% of the die over capacity,
  around the boxes.
* The outer half of each band, split at the middle: the selects gathered on the middle line from both
  sides, and 10.5% of the die was over (3,830 nets across the cut).
* Each select cell mirrored into its own tile row's band after global placement: the lines of every
  bank then ran to both bands over the SRAM row, and M6 there overflowed (4.3% of the die with 38 um
  bands).

The selects were therefore left where the placer puts them, and the lower band was sized for them.
Routability-driven placement changed nothing (the same overflow to the track), and a partial
placement blockage over the lower band stops the placement check on the taps under it.

Band heights
------------

With the selects free, overflow fell with the height of both bands: 23,930 tracks at 30 um, 11,535
at 38 um and 4,726 at 46 um. A lower band of 54 um under an upper band of 38 um gave 1,607 tracks,
as little as 54 um on both sides (1,625), on a die 9% smaller. The repair after the clock tree then
added about 2,000 tracks of overflow in the same place (see the record "Top clock tree and global
route"), so the lower band was taken to 70 um. The spine is 199.3 um and the die 554.3 by 369.4 um,
3:2. At the middle cut M4 is at 81% of its usable tracks, M6 at 57% and M2 at 47%, so the cut itself
no longer binds. 3,545 nets cross, against 2,200 in the plan: every tile still takes its lines from
both halves of the row.

The first placement with the 70 um band failed the chain check on 2,746 registers. The repair had
sized a functional inverter on a chain's shift path to a clock inverter (``CKINVDCx16``), which the
check does not follow. The chain itself was whole, but clock inverters are now kept out of repair at
the top, and the chains pass again.

Port registers
--------------

The wider die put a tuple slot 300 um from the east edge, and its output reached ``tuple_data`` 115 ps
late. The tuple slots' registers and the east port's reset synchronizer now stand in a 12 um strip
along the east edge. The core reset synchronizer, the interlock's ``fill_enable`` and the fill unit's
``finished`` flag, which together gate ``fill_ready``, share a 6 um box in the middle of the west
edge. Both regions are made in the placement stage, because the scan swap replaces each register and
the new one belongs to no group (the tuple strip made in the floorplan was empty for that reason).

.. list-table:: Runs
   :header-rows: 1
   :widths: 23 11 11 11 11 11 11 11

   * - Figure
     - Previous flow, 8cd21fd
     - 30 um bands
     - 38 um bands
     - 46 um bands
     - 38 and 54 um
     - Port strip
     - Lower band 70 um
   * - global-route overflow
     - 26,425
     - 23,930
     - 11,535
     - 4,726
     - 1,607
     - 452
     - 63
   * - die above capacity
     - 6.7%
     - 4.5%
     - 2.8%
     - 1.4%
     - 0.8%
     - 0.4%
     - 0.0%
   * - worst functional slack, placed
     - -123 ps
     - -48 ps
     - -20 ps
     - -6 ps
     - -115 ps
     - -15 ps
     - -18 ps
   * - worst functional slack, global route
     - -349 ps
     - -101 ps
     - -75 ps
     - -81 ps
     - -110 ps
     - -39 ps
     - met
   * - nets across the middle cut
     - 3,081
     - 3,157
     - 3,427
     - 3,321
     - 3,357
     - 3,231
     - 3,472
   * - die
     - 479.5 x 319.7 um
     - 482.1 x 321.3 um
     - 506.3 x 337.5 um
     - 529.6 x 353.2 um
     - 529.6 x 353.2 um
     - 529.6 x 353.2 um
     - 554.3 x 369.4 um
   * - cell area
     - 82,137 um\ :sup:`2`
     - 83,189 um\ :sup:`2`
     - 82,848 um\ :sup:`2`
     - 82,523 um\ :sup:`2`
     - 82,732 um\ :sup:`2`
     - 82,658 um\ :sup:`2`
     - 81,204 um\ :sup:`2`

The last column is the build from the make targets that was routed, with the SRAM pairs a site
apart (see the record "Top clock tree and global route"). Its worst placed ends are the tiles' chain
outputs (``scan_out[20]``, -18 ps), and on the first global route no functional end fails. An earlier
draw of the same floorplan, with the pairs abutted, placed a fill write into bank 15's SRAM at -78 ps
and the interlock's ``fill_enable`` at -71 ps, since both cross the wider die from the west edge.

The functional figures leave out the forwarded ``cfg_clk`` port (-163 ps with ideal clocks), which is
judged after the tree, and, in the last column, the scan paths into ``SI`` pins. The chains are ordered
in the scan stage, before the port strip exists, so the tuple slots that move to the east edge leave
long hops behind them: the worst reads -253 ps placed and -47 ps on the global route
(``u_tuple_collect.g_slot[8].u_slot.reset_n`` into a return arbiter's ``SI``). The next worst
functional paths on the global route are the return lines into ``u_tile4`` (-39 ps). The chains hold
2,956 to 2,987 registers (1.0%), and the floorplan check passes every item.

Rebuilt from the make targets
-----------------------------

The same flow was run again through the make targets in the build folder, on the tile's views that the
tile's later flow wrote from the same tile netlist. The global route overflowed by 488 tracks (0.3% of
the die, 3,242 nets across the cut), but the worst functional path moved to the end-record count of
leader slot 4, which starts at its tuple slot's ``end_sent`` in the east strip and ends 480 um away at
the west end, and read -185 ps placed and -55 ps on the global route. Its placed figure rests on a
string of weak repair buffers (slews up to 198 ps). The tree and the global route repair in the
record "Top clock tree and global route" bring it back inside the other failing paths.

What remains
------------

Paths that cross the die from the west edge (fill writes, ``fill_enable``) come within the -36 ps aim
in one draw of the placer and miss it by up to 42 ps in another.
The top chains should be ordered again once the port strip is placed. The tuple slot's ``end_sent``
reaches the leader slot's count within one cycle across the whole die, which the port strip makes
the longest wire of the top. The spine cut check was run once on
settings with a 50% track reduction and failed all three layers (exit 1), and once on settings without
the SRAM index pattern, where it could not run and failed.
