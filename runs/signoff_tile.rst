Tile sign-off
=============

The routed tile (78.03 um square, 25,577 placed cells, 4,327 um\ :sup:`2` of cells) was signed
off in its three modes (functional, shift and capture) at the slow, typical and fast corners,
from the synthesized netlist, the final DEF and the merged GDS. The runs on clean checkouts
of 1c714d3 and 4ac2cab gave SIGNOFF PASS.

Verdict
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - first routed tile
     - fail: slack, electrical, rtl, gatesim, structure, mutants, record
   * - netlist of the current RTL
     - fail: electrical, structure, mutants
   * - port buffers kept
     - fail: structure, mutants; figures recorded in ``runs/signoff.csv``
   * - pending row removed
     - fail only on the stale pending row for mutants (28 of 30 caught); record within 2%
   * - clean checkouts of 1c714d3 and 4ac2cab
     - SIGNOFF PASS (27 checks at 4ac2cab: setup +7.0 ps, hold +5.0 ps, 16.1 mW); see
       ``runs/signoff_cluster.rst``

Figures of the three runs on routed tiles:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - First routed tile
     - Current RTL
     - Port buffers kept
   * - worst setup slack
     - -1.5 ps
     - +3.6 ps
     - +3.9 ps
   * - worst hold slack
     - -3.9 ps
     - +4.3 ps
     - +9.3 ps
   * - inputs without a buffer
     - 40
     - 44
     - 0
   * - cell area
     - 4,213 um\ :sup:`2`
     - 4,311 um\ :sup:`2`
     - 4,327 um\ :sup:`2`
   * - utilization
     - 75.8%
     - 75.4%
     - 75.7%
   * - wire length
     - 132,986 um
     - 131,879 um
     - 131,562 um
   * - power at the workload
     - 15.9 mW
     - 15.8 mW
     - 16.1 mW
   * - static drop
     - 0.70%
     - 0.75%
     - 0.71%
   * - clock slew at the typical corner
     - 33.6 ps
     - 38.1 ps
     - 33.2 ps

On the last layout the clock reaches the registers 146 ps after the port, with 9.5 ps of skew and
6.0 ps between the port registers and the mean. Routing and the DRC deck found no marker outside
the 17,319 of the rules that stock blocks break too, and LVS traced every pin.

What was fixed
--------------

The first routed tile missed setup by 1.5 ps (``leader_last[1]`` to ``in_last``, behind two hold
buffers) and hold by 3.9 ps (``ret_tag[2]`` to ``return_write[18]``). The hold repair had padded
the registers' own nets, which the late branch of each port path shares. Hold misses are now
delayed first at the pin nearest the register that has setup to spare, and the routed repair runs
in rounds until both checks keep 3 ps on the router's extraction.

The rtl check found 1,666 registers whose next state differed from the RTL, and gatesim failed
its gallop run on the synthesized netlist::

    ERROR 548.084 ns cycle 768: lane 0: uncontended miss adds 8 cycles, more than 7

The netlist had been synthesized before the lane's last RTL change. The tile was synthesized again
(22,967 cells, 6,344 registers), which grew it by 1.08 um, and both checks passed. The old final
netlist had also failed every gatesim run at the testbench's AXI reset check. On the new netlist,
with the testbench of the later runs, every gatesim run passed.

The structure check found ``test_mode`` unread. The tile keeps the port only for the top's wiring,
as its clock selection sits in the top's clock unit, and the configuration now lists it.

The electrical check found 40, then 44, inputs that feed logic with no buffer between. A buffer
behind each one cost the tag decode 22.8 ps of setup while the hold repair still padded the
registers' nets. With the pin-first hold repair and the buffers kept out of later repairs, all
inputs are buffered and the tile keeps more slack than without them.

``runs/signoff.csv`` was written on the run with the port buffers, and the last run found its
figures within 2% of it.

What stays open
---------------

No item of the tile is open, and ``signoff/pending`` holds no row for it. The testbench caught 25
of the 30 drawn mutants up to the run with the port buffers and 28 of 30 (93.3%, control 16 of 20)
in the last run, so the row that had listed the score was removed. No whole run was made after
that removal.

The static drop of 0.71% lies close to the tile's 0.8% share. The top is timed from the tile's
Liberty views, so flat timing across both levels stays unchecked here.

Run on 223b1b4, after the gallop fix
------------------------------------

Both levels were built from a clean checkout of 754aeef with ``make -j 3 pnr-tile pnr-cluster-final``
(four threads a stage, 11 minutes) and then checked out at 223b1b4, which changes no input of the
layout, so make rebuilt nothing. The final DEF files are byte-identical to those of a separate build of
the working tree before 2fe9f7b. The tile's run with ``--record`` on four cores took 29 minutes, beside
the top's run, and gave SIGNOFF PASS::

    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed   (VDD 0.757 %, 5.3 mV at clkbuf_leaf_28_clk; VSS 0.645 %)
    PASS  mutants      2 of 2 items passed   (all 29 of 30, control 19 of 20)
    PASS  coverage     3 of 3 items passed   (lines 412 of 412, branches 197 of 197)
    PASS  gatesim      24 of 24 items passed
    PASS  goals        1 of 1 items passed   (die 6,387.2 um2, at most 6,500)
    SIGNOFF PASS sju_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Tile sign-off figures, before and after the gallop fix
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 4ac2cab
     - 223b1b4
   * - setup slack, worst mode and corner
     - +7.0 ps
     - +1.3 ps
   * - hold slack
     - +5.0 ps
     - +10.3 ps
   * - synthesized cells
     - 22,967
     - 23,093
   * - cell area
     - 4,323.5 um\ :sup:`2`
     - 4,317.3 um\ :sup:`2`
   * - die area
     - 6,387.2 um\ :sup:`2`
     - 6,387.2 um\ :sup:`2`
   * - power at the workload
     - 16.1 mW
     - 15.8 mW
   * - static drop, VDD
     - 0.71%
     - 0.76%

The worst setup path is the port path from ``tuple_ready[0]`` to the lane's ``out_full`` register, as
before, and the compare-and-advance registers keep 25.9 ps or more (run record Gallop of a lane
alone). The mutant check ran both benches. Two mutants survive: ``return_write`` without its reset,
which shows only when a line returns in reset or in the first cycle after it, when none can be
outstanding, and the pending term of entry 1 in ``lines_outstanding``, which cannot change
``lane_busy`` because ``end_pending`` or the open stream holds it high whenever a queue entry is
pending. The cluster bench alone catches 90% of all mutants and 85% in control, the figures that bind
at a release. The run wrote 23 figures to ``runs/signoff.csv``, four of them new (cycles and requests
of each lane alone).

Runs on d2e66a9, with the release bars
--------------------------------------

On a clean build of d2e66a9, with the same layout as 223b1b4, the tile's run with ``--record`` gave
SIGNOFF PASS (27 checks) in 42 minutes beside the top's run, with every figure equal to those in
``runs/signoff.csv``. A second run with ``--release`` and its own output folder applied the release
bars, under which only the design's own bench counts for mutants and coverage (90% of all mutants and
85% in control, 100% of lines and branches) and nothing may be open. It ended::

    PASS  record       25 of 25 items passed
    SIGNOFF PASS sju_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The run record Build of d2e66a9 gives the build and the other runs on it.

Run on 734ad27, after the top-level mends
-----------------------------------------

Commit 734ad27 changes the tile's shift and capture constraints, which now time ``scan_en`` instead of
holding it, and the flow's timing of ``scan_en`` (run record Top-level mends). Both levels were built
again from synthesis on that commit. The tile's run with ``--record`` started at 17:12 UTC beside the
top's run and ended with::

    PASS  slack        45 of 45 items passed   (setup +4.6 ps at SS, cfg_follower_count[13] to follower_count[13])
    PASS  exceptions   3 of 3 items passed
    PASS  mutants      2 of 2 items passed     (29 of 30, 19 of 20 in control; survivors 28 and 100)
    PASS  ir           2 of 2 items passed     (VDD 0.76 %, VSS 0.64 %)
    SIGNOFF PASS sju_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The exceptions check notes the four multicycle paths from ``scan_en`` in the shift and capture files as
resting on the project's proof or assertion; the cluster testbench's check of the ``scan_clk`` pause
is that assertion. The record wrote its figures to ``runs/signoff.csv``. The bench starts the workload
8.5 ns later than before (3,199 cycles in all, 3,187 before). The AXI4-Lite writes ahead of it now take
a cycle more each, but the difference was not traced further. The throughput stays 15.927 leaders per
cycle. The checks that read the testbench
(bench, coverage, mutants and gatesim) passed again on ba75a7b, whose bench adds the checks of the
mends, in a run of their own.

Run on e64aa98, after the stage of setup at the slow corner alone
-----------------------------------------------------------------

Commit 7a1699f adds a layout stage after the routed repair that judges setup at the slow corner alone
(run record Top-level mends, section Setup at the slow corner alone). On the tile it read +4.3 ps and
passed the layout on unchanged: every stage of the build of 7a1699f gave the tile's databases of 734ad27
again. The tile's run with ``--record`` on a clean checkout of e64aa98 started at 23:06 UTC on three
cores, beside the top's run until the kernel stopped that one for lack of memory, and ended with::

    PASS  slack        45 of 45 items passed   (setup +4.6 ps at SS, cfg_follower_count[13] to follower_count[13])
    PASS  mutants      2 of 2 items passed     (29 of 30, 19 of 20 in control; survivors 28 and 100)
    PASS  ir           2 of 2 items passed     (VDD 0.76 %, VSS 0.64 %)
    SIGNOFF PASS sju_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` are those of the run on 734ad27, to the digit.
