Build of 223b1b4: sign-off, own checks and hand-off
===================================================

Build
-----

A clean checkout of 754aeef was built from synthesis to both levels' GDS with
``make -j 3 pnr-tile pnr-cluster-final`` (four threads a stage) in 11 minutes. The checkout was then
moved to 223b1b4, which adds the tile testbench and changes no input of the layout, and
``make pnr-tile pnr-cluster-final`` ran no stage. The final DEF, GDS and SPEF files of both levels are
byte-identical to those of a build of the same layout inputs in the working tree.

On that build, from 23:35 UTC, the tile's and the top's sign-off runs with ``--record`` ran side by
side, the tile's on four cores and the top's on eleven. ``make own-checks`` and ``make handoff`` ran
after the tile's run, beside the top's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Result
   * - tile sign-off, ``--record``
     - 29 min
     - SIGNOFF PASS, 27 checks
   * - top sign-off, ``--record``
     - over 4 h 8 min
     - no verdict: 26 checks passed and none failed; routing, levels, goals and record had not reported
   * - ``make own-checks``
     - 36 min
     - all nine groups pass
   * - ``make handoff``
     - 66 min
     - hand-off folder and manifest written, every hand-off SDC read back with equal slack

Tile
----

::

    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed   (VDD 0.757 %, VSS 0.645 %)
    PASS  mutants      2 of 2 items passed   (all 29 of 30, control 19 of 20)
    PASS  goals        1 of 1 items passed   (die 6,387.2 um2, at most 6,500)
    SIGNOFF PASS sju_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

At 03:43 UTC, 4 hours 8 minutes into the run, these checks had reported, all passed::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed   (all 29 of 30, control 20 of 20)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       50 of 50 items passed
    PASS  sdc          39 of 39 items passed
    PASS  ir           2 of 2 items passed   (VDD 1.48 %, 10.3 mV; VSS 1.39 %, 9.7 mV)

with lock, size, structure, equiv, rtl, placement, crossings, parasitics, electrical, corners, power,
macros, exceptions and constrained passed as well. The routing check was then in its fourth strip of a
second pass over the die, each strip taking 25 to 35 minutes on four threads, and levels, goals and
record wait for it. The run was left running when the work stopped for landing, so it gives no verdict,
and ``runs/signoff.csv`` keeps the top's figures of the run at 4ac2cab. The top's last complete verdict
is SIGNOFF PASS at 4ac2cab, on the layout before the gallop fix and the M9 supply pins.

Hand-off
--------

``make handoff`` built the top's three views with the ``cfg_clk`` arc, wrote the seven hand-off SDC
files and read each back with the same worst slack as the project's file (top ``func`` 10.989 ps setup
and 19.315 ps hold at the slow corner, tile ``func`` 0.892 ps and 19.236 ps), traced the chains and ran
the IR reports. The summary of the IR reports::

    sju_tile: power 15.79 mW
      VDD: 4.58 mV, 0.655% (0.818% at 1.25x), within 0.8% at the workload
    sju_cluster: power 283.18 mW [rests on the 3 mW SRAM estimate]
      VDD: 10.22 mV, 1.460% (1.825% at 1.25x), within 1.6% at the workload
      both levels, VDD: 2.643% at 1.25x (within 3%); tile share 31%, top share 69%
    shift: both levels, VDD: 1.126% at 1.25x (within 3%)

The functional IR reports took their power targets from ``runs/signoff.csv`` of the checkout, which the
tile's run had rewritten (15.79 mW) and which still held the top's 283.18 mW of the run at 4ac2cab. The
manifest lists 38 files. No release was made, because the top has no verdict on this commit.
