Gallop of a lane alone
======================

Failing case
------------

``+test=gallop_alone`` sends one leader to lane 0 alone, with the leader in line 1,000 of a full array
of coordinates 3\ *i* + 1 (count 16,384). The specification's Gallop rule starts a gallop after eight
slides in a row past the leader. At commit 0fb70da the lane sent 1,004 requests and took 2,008 cycles
from the leader port to the tuple port, one line every two cycles, and never galloped.

Cause
-----

The lane started a gallop only in a cycle with the offset at 4, eight slides counted and no slide
possible, that is with the next line missing. After a slide the offset holds 3, and a lane alone gets
its lines back one every second cycle, as fast as it sends them, so a slide was possible in every
cycle in which the offset was 4. Lanes that share the banks galloped, because there a line is often
late. The throughput target, measured with every lane busy, did not show it.

Fix
---

After the eighth slide past the leader the window now holds (``gallop_hold``) while its new last line
is compared. A leader that passes that line too leaves the offset at 4, and the gallop starts in the
next cycle whether or not the next line has returned. Hold and start are decoded from registers only
(mode, slide count, offset, room), so the compare result still reaches the window through the slide
enable alone. The specification now gives the rules exactly, with the narrow step (13 times the span
divided by 64, bit 0 set) and a bound of 47 + 20\ *R* + 4\ *S* cycles for a lane alone on idle banks.
The reference model predicts the rounds, the slides and that bound, and the run checks the hit, the
bound and the request count on each lane of tile 0 alone.

.. list-table:: Lane alone, leader in line 1,000 (``+test=gallop,gallop_alone``, Verilator)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 0fb70da
     - 2fe9f7b
     - Model
   * - requests, both lanes
     - 1,004 (lane 0)
     - 48
     - 28 probes, 42 to 58 requests in all
   * - rounds
     - none
     - 7 at the request port (trial, see below)
     - 7
   * - cycles, leader port to tuple port
     - 2,008
     - 154
     - at most 195
   * - workload, leaders per cycle
     - 15.927
     - 15.927
     - at least 15.6
   * - uncontended miss, cycles
     - 7
     - 7
     - 7

The sign-off command's bench rules do not let the cluster testbench reach inside the design, and the
cluster's ports show no request lines, so the cluster run checks the hit, the bound and the request
count. The tile testbench (``tb/sju_tile_tb.sv``, an extra bench of the tile's sign-off) watches the
tile's own request port. Its memory model keeps the Miss latency table's timing on idle banks. It saw
lines 4 to 14 fetched ahead, then the model's 28 probes in its 7 rounds (16, 21, 26, 31, then 52 to 115,
200 to 455, 796 to 1,819, 865 to 1,072, 949 to 994 and 995 to 998), then lines 999 to 1,003, on each
lane, with every round turn at 7 cycles and 152 cycles from the leader port to the tuple port. It
checks the same after a lead-in of twenty leaders in line 0 and one in line 1, and with half the returns
held back by 1 to 12 random cycles (``+test=delayed``), where the prefetch run is 11 to 16 lines long and
the probes are still exactly the model's.

Tile figures
------------

Flow figures from the routed tile of a build of each commit with four threads. The compare and
window rows are the worst setup slack of the endpoints in each group, timed at SS on the final
netlist and SPEF with the functional constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 0fb70da
     - 2fe9f7b
   * - synthesized cells
     - 22,967
     - 23,093
   * - cells after layout
     - 25,625
     - 25,639
   * - cell area
     - 4,323.4 um\ :sup:`2`
     - 4,317.2 um\ :sup:`2`
   * - die area
     - 6,387.2 um\ :sup:`2`
     - 6,387.2 um\ :sup:`2`
   * - worst setup, flow
     - +2.1 ps
     - +0.4 ps
   * - worst hold, flow
     - +8.5 ps
     - +10.2 ps
   * - worst setup, ``offset`` registers
     - +17.8 ps
     - +35.6 ps
   * - worst setup, ``window`` registers
     - +63.1 ps
     - +25.9 ps
   * - worst setup, ``base`` registers
     - +89.5 ps
     - +79.8 ps

The hold gate costs the window's enable about 37 ps of its margin and leaves it well positive. The
worst path of both tiles is the same port path, ``tuple_ready`` into the lane's output register, which
the port budget sets. The sign-off figures of the tile are in the tile's sign-off record.

Mutants
-------

Tile mutants 7, 96 and 103 (gallop round timing, slide count at the start, first step) survived the
cluster bench before this change, because no run measured a gallop. In a run of the tile's mutant check
with the tile testbench, 103 and 96 fail ``+test=exact`` (first probe line 11 for 16, and a window base
shifted by the lead-in), and 7 and 13 fail ``+test=delayed +seed=2`` (a round turn of 8 cycles, and
probes from line 17). Two mutants survive that run: ``return_write`` without reset, which only shows
when a line returns during reset or in the first cycle after it, when none can be outstanding, and the
pending term of reorder entry 1 in ``lines_outstanding``. A queue entry can be pending only while its
stream is open or its end record waits (``end_pending``), and both hold ``busy`` high, so neither
``lane_busy`` nor ``STATUS`` can differ. The tile's sign-off record gives the counts of the sign-off run.
