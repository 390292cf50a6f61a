Tile placement: repair on the placed wires
==========================================

The tile was taken from floorplan to placement on the synthesized netlist (21,604 cells, 6,058
registers, 3,429.6 um\ :sup:`2`) with the functional constraints at SS, scan flops swapped in, the
lane clock gates in place, 5% OCV and 20 ps of setup uncertainty. The floorplan sized the square
core from the cell area, the scan growth (441.6 um\ :sup:`2`) and the taps at 72%, which gave a
75.87 um tile. Timing is read on estimated wires after placement and again on the first global
route.

The first run placed timing-driven, repaired slew and load and legalized. It ended 56 ps short of
the clock, beyond the 36 ps that placement may leave. The worst path loads the window from the
next-line register. Its select fans out to 512 window bits through a buffer tree, and the last
gate of the tree drives a long wire to a register that the placer had put far from its mux::

    rebuffer1764/Y (BUFx3_ASAP7_75t_L)      33.60 fF  147.10 ps slew   85.24 ps
    _30170_/Y (AO332x2_ASAP7_75t_R)         17.75 fF  154.06 ps slew  180.06 ps
    g_lane[1].g_used.u_lane.window[444]/D                       slack  -55.95 ps

Slew and load repair leaves such a wire alone because it breaks no limit. Setup repair on the
placed wires was added to the placement stage, ahead of legalization, so that a placement is judged
with its long wires buffered and its drivers sized. Placement now meets the clock with 12 ps to
spare, and 8 ps remain on the first global route. The repair swapped 2,834 cells to a faster
flavour, and SLVT stays at 8 to 9% of the cells.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Placement only
     - With setup repair
     - Latest netlist
   * - worst slack, placed
     - -55.95 ps
     - +11.97 ps
     - +12.41 ps
   * - total negative slack
     - -274.75 ps
     - 0
     - 0
   * - worst slack, global route
     - not taken
     - +9.70 ps
     - +12.28 ps
   * - cell area
     - 4,020 um\ :sup:`2`
     - 4,028 um\ :sup:`2`
     - 4,134 um\ :sup:`2`
   * - utilization of the rows
     - 74.0%
     - 74.1%
     - 73.9%
   * - global-route overflow
     - not taken
     - none
     - 1 track on 1 edge
   * - chains
     - 4 x 1,487 to 1,488
     - 4 x 1,487 to 1,488
     - 4 x 1,548

The last column is the same flow on the latest netlist of the tile (22,969 cells, 3,518.6
um\ :sup:`2`), which gives a 76.95 um tile. Its global route overflows by one track on one gcell
edge, the tightest area is at 85% of what detailed routing can fill, and SLVT is 7% of the cells.
The placed utilization is 1.6 to 2.1 points over the 72% target, from the buffers and sizes of
repair and the timing-driven placement, and inside the 3 points that the floorplan check allows.

The worst input path runs from ``tuple_ready`` through four gates to the enables of the
``out_data`` registers and meets with 14 ps (an input delay of 544 ps leaves 170 ps less the setup
and uncertainty). It holds only as long as these gates stay few, since the tile's description asks
for every port to be registered inside the tile. The clock is ideal here, and hold, the tree and
detailed routing are not yet taken.
