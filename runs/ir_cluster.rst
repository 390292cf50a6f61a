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
