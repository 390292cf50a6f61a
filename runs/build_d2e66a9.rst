Build of d2e66a9: sign-off, own checks and hand-off
===================================================

Build
-----

A clean checkout of d2e66a9 was built from synthesis to both levels' GDS with
``make -j 3 pnr-tile pnr-cluster-final`` (four threads a stage) from 04:08 to 04:20 UTC on 2026-12-24.
Its layout and sign-off inputs are those of 223b1b4, and the top's final figures came out equal to those
of the build of 223b1b4: setup +7.8 ps and hold +8.2 ps in the flow's own timing, 76,765 cells,
10,940.7 um\ :sup:`2` of cells, SLVT share 31.26%.

On that build the runs below were made. The tile's and the top's sign-off runs with ``--record``
started side by side at 04:20, the tile's on four cores and the top's on eleven. ``make own-checks``
followed the tile's run, and ``make handoff`` and the tile's run with ``--release`` followed the own
checks, all beside the top's run.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Step
     - Time
     - Result
   * - tile sign-off, ``--record``
     - 04:20 to 05:02
     - SIGNOFF PASS, 27 checks; its figures equal those in ``runs/signoff.csv``
   * - top sign-off, ``--record``
     - 04:20 to about 06:22
     - no verdict: the kernel's out-of-memory killer ended the run after 16 checks had passed and none
       had failed
   * - ``make own-checks``
     - 05:02 to 05:46
     - all nine groups pass
   * - tile sign-off, ``--release``, in ``build/signoff/sju_tile_release``
     - 05:47 to 06:33
     - SIGNOFF PASS, 28 checks; record compared 25 of 25 figures with ``runs/signoff.csv``
   * - ``make handoff``
     - 05:46 to 07:03
     - hand-off folder and manifest written (38 files), every hand-off SDC read back with equal slack
   * - top sign-off, ``--only routing,levels,goals``, in ``build/signoff/sju_cluster_routing``
     - 07:04 to 07:39
     - routing and levels pass; goals could not be judged, since that run measured neither of its
       figures
   * - top sign-off, ``--only`` the checks that neither run above had reported, with size and bench for
       the goals, in ``build/signoff/sju_cluster_rest``
     - 07:40 to 09:28, stopped by hand for landing
     - size, bench, macros, parasitics, electrical, slack and corners pass; clocks, sdc, constrained,
       exceptions, ir and goals had not reported

The top's run
-------------

The top's run had passed these checks when it was killed::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed   (survivor 21; mutant 1 set aside by rule and redrawn)
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed   (426 of the die's 2128 windows)
    PASS  crossings    9 of 9 items passed
    PASS  power        4 of 4 items passed

The kernel log names the sign-off process (18.8 GB resident) as the one it killed, at about 06:22, for
lack of memory, on a machine of 47 GB. Beside it ran the hand-off's IR session of the top (14 GB) and
the tile's release run. In the build of 223b1b4 the hand-off had run beside the top's run too, without
a second tile run, and that run was not killed; on that layout it passed parasitics, electrical, slack,
corners, clocks, sdc, constrained, exceptions, macros and ir as well. The top's run needs the machine
without another large job beside it.

Routing alone
-------------

The routing check had not reported on this layout in any run. Alone on the machine it took 29 minutes,
two passes of strips at 1 to 2 minutes each on four threads, where beside the other checks of a whole
run each strip took 25 to 35 minutes::

    PASS  routing      6 of 6 items passed, 1734 s
          rules: 0 violations; opens: 0 of 80567 signal nets open; shorts: 0 shorts
          inside: 0 signal nets have a wire or pin wholly outside the die
          top_layer: 0 nets above M7; top_supply_layer: 0 nets above M9
    PASS  levels       1 of 1 items passed   (build/signoff/sju_tile_release/report.json says PASS)
    ERROR goals        0 of 2 items passed   (this run measured no figure bench_leaders_per_cycle, die_area_um2)
    SIGNOFF FAIL sju_cluster (not signed off): 2 passed; failed: goals; not run: ...

The goals check judges figures that the bench and size checks measure, and neither ran under ``--only``,
so its error says nothing of the design. The run is not a verdict.

The remaining checks
--------------------

A third run took the checks that neither run had reported, with size and bench, whose figures the goals
judge::

    signoff run signoff/sju_cluster.toml -j 12 --only size,bench,goals,parasitics,electrical,slack,corners,clocks,sdc,constrained,exceptions,macros,ir --out build/signoff/sju_cluster_rest

It had reported these, all passed, when it was stopped by hand at 09:28 so that the work could land
between runs::

    PASS  size         2 of 2 items passed, 86 s
    PASS  bench        16 of 16 items passed, 145 s
    PASS  macros       11 of 11 items passed, 4056 s
    PASS  parasitics   3 of 3 items passed, 4754 s
    PASS  electrical   25 of 25 items passed, 4755 s
          note: neither Liberty nor the SDC limits fanout
    PASS  slack        84 of 84 items passed, 4757 s
          note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
          note: timed by the project's Liberty views as given, not flat: sju_tile
    PASS  corners      17 of 17 items passed, 4757 s

The timing sessions of the twelve modes and corners ran one after another on one thread each, from
07:44 to 09:04, and the constraint audit of the first mode was still running after 17 minutes. Clocks,
sdc, constrained, exceptions, ir and goals had not reported. On the same layout, the run of the build of
223b1b4 passed clocks (50 of 50), sdc (39 of 39), constrained, exceptions and ir (VDD 1.48%, VSS 1.39%).

Taken together, every check of the top but goals and record has passed on this layout in one run or
another, and none has failed. That is not a verdict: only one whole run's SIGNOFF PASS signs the top off,
and no such run was made on this commit.

Tile
----

The run with ``--record``::

    PASS  slack        45 of 45 items passed   (setup +1.3 ps at SS, tuple_ready[0] to out_full)
    PASS  ir           2 of 2 items passed     (VDD 0.757 %, 5.3 mV; VSS 0.645 %, 4.51 mV)
    PASS  mutants      2 of 2 items passed     (all 29 of 30, control 19 of 20; own bench alone 90% and 85%)
    PASS  coverage     3 of 3 items passed     (lines and branches 100% by the design's own bench alone)
    PASS  goals        1 of 1 items passed     (die 6,387.2 um2, at most 6,500)
    SIGNOFF PASS sju_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The run with ``--release``, which applies the release bars (the design's own bench alone for mutants
and coverage, nothing open), ended::

    PASS  record       25 of 25 items passed
    SIGNOFF PASS sju_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Own checks
----------

::

    PASS scan shift sju_cluster: 36 of 36 chains shift 128 bits through 1586 to 3050 registers (1 inverting)
    PASS chain balance sju_cluster: 4 chains of 2956 to 3050 registers, spread 3.1%, limit 5%
    PASS SLVT share sju_cluster: 23994 of 76773 cells, 31.3%, limit 32% (24 macros and blocks left out)
    PASS hold buffers sju_cluster: 5976 buffers, 513.7 of 10941.1 um2, 4.70%, limit 7%
    PASS phase offsets: worst 16.9 ps from 1000 ps (slow, registers of phases 1 and 2: 1016.9 ps), limit 100 ps, 3 corners
    PASS shift IR drop, levels together: 1.12% on VDD and 0.94% on VSS, limit 3% a rail
    PASS flat timing: worst 8.0 ps (setup in func at slow), 0 failing endpoints over 8 mode and corner runs
    PASS memory BIST on the netlist: 2 of 2 BIST runs pass on build/sju_cluster/pnr/final.v
    own checks: 0 of 9 groups failed

Hand-off
--------

Every hand-off SDC was read back alone with the worst slack of the project's file (top ``func`` 10.989
ps setup and 19.315 ps hold at the slow corner; tile ``func`` 0.892 ps and 19.236 ps). The IR summary
equals that of the build of 223b1b4, line for line: the top at 283.18 mW drops 1.460% on VDD and 1.277%
on VSS, both levels together 2.643% and 2.444% at 1.25 times the power, and 1.126% and 0.942% in shift.
The functional figures of the top took its power from ``runs/signoff.csv``, which still holds the top's
figures of the run at 4ac2cab.

SLVT share
----------

The top's route log of this build shows where its SLVT cells come from. The first setup repair at
global route read -122.1 ps over 782 endpoints (the worst at ``u_tile3/ret_data[62]``), resized 12,686
cells, 7,198 of them to a faster threshold voltage, and left -61.3 ps; the SLVT share went from 14.5%
after the clock tree to 31.5%. The routed top then met setup with 7.8 ps in the flow's own timing. The
flow was not changed for it.
