Top static drop
===============

The top's functional drop limit is 1.6% of the 0.7 V supply on each net, at the workload's power,
fed at the bumps (``signoff/sju_cluster.bumps.toml``). The sign-off run on the clean build at 5ff3ebe
read 2.78% on VDD and 2.64% on VSS with the M8 and M9 mesh in place.

Cause
-----

The sign-off command writes the voltage of every cell's supply pin. Sorted by drop, the worst pins of
that run sit at the ends of rows beside an SRAM or a tile, and the largest loads there are clock
buffers (``BUFx12f`` and ``BUFx16f``, about 50 uW each at the workload). Along the row from
x = 342.9 um to 351.1 um, between banks 10 and 11, VDD fell from 9.1 mV at the row's left end to
19.2 mV at ``clkbuf_3_0__f__014876_`` at its right end::

    342.90  0.690858  PHY_EDGE_ROW_688_12_Left_8693
    345.22  0.688432  FILLER_689_6362
    348.79  0.683415  FILLER_689_6428
    350.46  0.680839  clkbuf_3_0__f__014876_

That row had a single VDD strap on M5, at x = 343.98 um. With straps 10.8 um apart for each net, a
strap that falls into the 1.5 um between a macro and the end of its rows meets no rail, and a row end
can then lie 5 to 7 um of M1 and M2 rail (about 28 ohm/um together) from its feed. The rest of the
drop, 5 to 9 mV over the SRAM row, comes from the higher layers, since the SRAMs draw about 40% of
the top's own power in a sixth of its area.

Trials
------

Each grid was rebuilt on the routed top of 34a0507 and solved with the instance power, layer
resistances and feed points of the sign-off run. These trials are estimates for choosing the grid
and not sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 14 14

   * - M5 pitch (um)
     - M6 pitch (um)
     - M7
     - VDD
     - VSS
   * - 10.8
     - 10.8
     - 0.544 um every 10 um
     - 2.74%
     - 2.60%
   * - 5.4
     - 10.8
     - 0.544 um every 10 um
     - 2.09%
     - 2.18%
   * - 5.4
     - 5.4
     - 0.544 um every 10 um
     - 1.82%
     - 1.87%
   * - 5.4
     - 5.4
     - 0.544 um every 5 um
     - 1.68%
     - 1.74%
   * - 4.32
     - 5.4
     - 0.544 um every 10 um
     - 1.65%
     - 1.43%
   * - 3.6
     - 5.4
     - 0.544 um every 10 um
     - 1.51%
     - 1.50%
   * - 3.6
     - 5.4
     - 0.288 um every 5 um
     - 1.47%
     - 1.51%

The pitch is that of each net's straps, so VDD and VSS alternate at half of it. Denser M7 straps
gained little once M5 was dense, since the remaining drop lies in the rails, so M7 stays as it was.
The flow now uses M5 every 3.6 um and M6 every 5.4 um (commit 3b2240f). Global routing of the
top then reports 7.7% of M5 in use (7.8% before), and the routed top keeps setup +8.4 ps, hold
+9.9 ps and no router violation by the flow's own timing.

Row ends
--------

The sign-off run on e64aa98 (``runs/signoff_cluster.rst``) read 1.645% on VDD, 0.045 points over
the limit, at ``clkbuf_3_0__f__014878_`` (about 50 uW) on the row at y = 180.09 um between banks 10
and 11. Its voltage file shows that rail 6 mV below the rails above and below it, over the 2.2 um
from the buffer to the first VDD strap::

    342.90  0.688544  PHY_EDGE_ROW_662_12_Left_8667
    343.44  0.688482  clkbuf_3_0__f__014878_
    345.00  0.691973  (first VDD via stack at 345.78)
    347.00  0.693697
    (rails at y = 179.55 and 180.63 over the same span: 0.6945 to 0.6947)

With straps every 3.6 um for each net at a fixed offset, the last strap before a row end can lie
anywhere up to a whole pitch from it, and a row end is fed from one side only. Here the VDD rails
at the left end of the channel between banks 10 and 11 ran 2.9 um past their last strap. A rail between two straps is fed from both sides, as if
from a quarter of the pitch, so the flow now adds an M5 strap of a net beside every row end whose
nearest strap of that net lies more than 0.9 um in (``flow/row_end_straps.tcl``, commit ebc40e2).
It copies the grid's own via stacks down to the M2 rails and up to the M6 straps, and put in 53
straps at the SRAM channels, the tile gaps and the core's edges.

The straps go in at the end of the tree stage. Added in the grid stage, they changed the
routability estimate of global placement enough for it to take another course: that trial's tree
stage ended at -412 ps of setup and -666 ps of hold, against -121 ps and +9.3 ps with the
placement of e64aa98, and it was stopped there. After the tree the placement and tree are those of
e64aa98, and only routing sees the straps.

.. list-table:: Drop estimates, sign-off's instance power of the e64aa98 run (281.8 mW)
   :header-rows: 1
   :widths: 40 15 15

   * - Layout
     - VDD
     - VSS
   * - e64aa98, tree stage
     - 1.77%
     - 1.47%
   * - ebc40e2, tree stage
     - 1.30%
     - 1.40%
   * - ebc40e2, final
     - 1.30%
     - 1.40%
   * - sign-off on e64aa98, for comparison
     - 1.645%
     - 1.312%

The estimates come from a scratch script that feeds each net at the bump points as 1.6 um sources,
not as sign-off's strap pins, so they read 0.12 to 0.16 points above sign-off. After the change the
worst VDD pin is ``clkbuf_2_0__f__014875_`` in the middle of the SRAM row at (255.3, 199.5) um,
away from any row end. The routed top of ebc40e2 reads setup +7.1 ps in the setup stage at the
slow corner alone, hold +8.3 ps, 76,842 cells and no router violation.
