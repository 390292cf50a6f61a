Top sign-off
============

The top was built from a clean checkout together with the tile, from synthesis to the top's GDS,
and the sign-off command was run on it in its four modes (functional, shift, capture and BIST) at
the slow, typical and fast corners. The tile's own run on the same build gave SIGNOFF PASS, so the
top's levels check could compare the tile's GDS and RTL with that run.

First run, commit fca0bfa
-------------------------

The run was stopped after 22 of its checks had reported, once five faults were known. Setup and
hold passed in every mode and corner (84 items), as did the RTL and equivalence proofs, coverage,
the testbench, power, the grid and the macros.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Finding
     - Fix
   * - structure
     - ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` unread
     - listed under ``[[allow]]``: every register is a word on a word address
   * - lvs
     - ``u_tile4`` to ``u_tile7`` not at their places in the GDS (1.08 um off)
     - the GDS merge read the tile's LEF relative to the DEF's folder, found none and built a dummy
       macro, so the mirrored tiles were placed from a wrong outline. LEF paths are now absolute
   * - crossings
     - 11 crossings in ``func`` and ``mbist`` and 321 in ``capture`` with no entry
     - both resets listed as reset schemes into their synchronizers and port gates; the divider and
       the reset synchronizers on ``clk`` listed as static in capture, where ``clk`` is stopped
   * - electrical
     - 148 inputs meet logic with no buffer (``axi_araddr[10]`` and 143 more)
     - a kept buffer behind every input that meets logic, as in the tile
   * - ir
     - feed points ``["M9", 23.128, 334.68]`` (VDD) and ``["M9", 81.128, 34.68]`` (VSS) lie on no wire
     - the power grid stage keeps only the bumps that lie on their own strap (66 of 77)

With the port buffers the routed top meets setup with 8.0 ps and hold with 3.9 ps by the flow's own
timing, and keeps no router violation (commit 044c28c, ``scripts/check_routed.py``).

Second run, commit 044c28c
--------------------------

The top was rebuilt with its input buffers and the filtered feed points, and routed with 8.0 ps of
setup and 3.9 ps of hold by the flow's own timing and no router violation. The four faults that the
first run's fixes addressed are closed: structure, LVS (the mirrored tiles now sit at their places)
and crossings pass, and the inputs are buffered. Setup and hold pass in every mode and corner again
(84 items), with size, design, placement, the testbench, equivalence, coverage, the grid, the RTL
proof, the macros, parasitics, corners and power.

Two checks still fail::

    FAIL  electrical   fail port_buffers: 50 ports meet logic with no buffer or pad between:
                       axi_awready, axi_bvalid, axi_rvalid, cfg_clk, leader_ready[0] and 45 more
    FAIL  ir           fail drop/VDD: 31.548 % (at most 1.6), 221 mV at u_tile5 (233.415, 37.53)
                       fail drop/VSS: 9.9083 % (at most 1.6), 69.4 mV at u_tile5 (233.415, 42.93)

The outputs are the ready and valid outputs that the port enable gates, and ``cfg_clk``. The top's
flow buffers its inputs only, so the same stage must also put a kept buffer before every output
that logic drives. The drop peaks over the lower row of tiles. These tiles are mirrored, and the
shift-IR check found the M6 to M7 vias of the tile grid over them 1.08 um off their M6 supply pins,
while over the upper row they line up. The macro grid must follow the mirrored pin shapes. Both are
listed in ``signoff/pending``.

The run's DRC, gate simulation, mutants, clocks, levels and record checks had not reported when this
record was written, so their results are not given here.

Third run, commit 8277a1b
-------------------------

Both levels were built from a clean checkout at 3b2240f with four threads, and the checkout was moved
to 8277a1b, which changes only ``signoff/pending`` and this folder, before the top's run. The tile's
run gave SIGNOFF PASS with setup +7.0 ps, hold +5.0 ps and a drop of 0.76% (VDD) and 0.67% (VSS).
The top ran with ``--record``.

The top's M5 and M6 straps are now 3.6 um and 5.4 um apart for each net (``runs/ir_cluster.rst``),
and the testbench checks capture on the shift phases and counts past 2^20. Every check that had
reported when this record was written passed::

    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Clean build at 5ff3ebe
     - Third run
   * - setup, worst mode at SS
     - 0
     - +14.7 ps
     - +5.3 ps
   * - hold, worst mode at FF
     - 0
     - +5.0 ps
     - +9.7 ps
   * - drop, VDD
     - 1.6%
     - 2.78%
     - 1.50%, 10.5 mV at ``u_tile5``
   * - drop, VSS
     - 1.6%
     - 2.64%
     - 1.20%, 8.4 mV in the spine
   * - power
     - none
     - 283 mW
     - 283.2 mW

The drop now peaks where the lower row's tiles draw their current, 0.1 points under the limit, so the
top's grid has little margin left for a change in the tiles' power.

Fourth run, commit 1c714d3
--------------------------

Both levels were built again from a clean checkout at 1c714d3 with four threads. Both levels' final
figures files came out byte-identical to those of the third run's build. The tile's run gave
SIGNOFF PASS (26 checks) in 17 minutes. The top then ran with ``--record`` on twelve cores and took
3 hours 52 minutes. Most of that time went to the four constraint audits and the timing runs, which
ran one at a time. All 29 of its checks that apply passed, among them routing, clocks, the constraint
checks and the levels check, which had not reported in the third run::

    PASS  lock         2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       50 of 50 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          39 of 39 items passed
    PASS  ir           2 of 2 items passed   (VDD 1.5009 %, 10.5 mV at u_tile5; VSS 1.1973 %, 8.38 mV)
    PASS  levels       1 of 1 items passed
    FAIL  record       0 of 1 items passed
          fail pending/run: nothing fails under the pending row sju_cluster:record:run: remove the row
    SIGNOFF FAIL sju_cluster (not signed off): 29 passed; failed: record

The only failure is the checkout's own pending row for this record, which the run itself made stale.
The run wrote the top's 20 figures to ``runs/signoff.csv`` (setup +5.3 ps, hold +9.7 ps, 283.2 mW,
115,968 timed endpoints), and the commit that adds them removes the pending row. A run with
``--record`` on the committed state, with no pending row, has not been made yet. Until one gives
SIGNOFF PASS, the top is not signed off.

Mutants
~~~~~~~

The mutant check on the top of 34a0507 caught 26 of 30 drawn mutants and passed at its bar. Three of
its five survivors are now caught by the testbench of 3b0524a, which a run of the mutant check on
that testbench scored at 28 of 30 over all modules and 20 of 20 in control logic:

* ``u_clock_reset.phase_enable[1]`` inverted and the phase 0 clock gate's enable stuck at 1 fail the
  capture part of ``+test=modes``, where a lane's outputs then change at another phase's rise.
* ``u_counters.u_request.middle_carry`` stuck at 0 fails ``+test=axi``, where ``REQUEST_COUNT`` falls
  from ``000f0000`` to 0 past 2^20 fetched lines.

Two survive. Bit 3 of bank 11's grant tag marks tags 8 to 15 of a lane, whose entries hold only the
lines 0 to 3 fetched ahead for the next stream, and line n sits in bank n mod 16, so only banks 0 to 3
ever see that bit set. Bit 29 of the held leader count needs 2^29 leaders, about 33.5 million cycles.
Neither is reached by a short run. A trial with two streams a lane in capture left some lanes without
their next stream's first leader; the interface promises no join in capture, so the testbench sends
one stream a lane there, and that behaviour was not examined further.

Fifth run, commit 4ac2cab
-------------------------

A clean checkout of 4ac2cab, the commit that emptied ``signoff/pending``, was built again with four
threads (``make pnr-tile pnr-cluster-final``, 7 minutes). Both levels' final DEF files came out
byte-identical to those of the third and fourth runs' builds. The tile's run gave SIGNOFF PASS
(27 checks) in 16 minutes. The top then ran with ``--record`` on twelve cores, from 05:00 to 09:03
UTC (4 hours 2 minutes), and gave SIGNOFF PASS::

    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  slack        84 of 84 items passed
    PASS  corners      17 of 17 items passed
    PASS  constrained  33 of 33 items passed
    PASS  clocks       50 of 50 items passed
    PASS  sdc          39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed   (VDD 1.5009 %, 10.5 mV at u_tile5; VSS 1.1973 %, 8.38 mV)
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sju_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 20 figures that the run wrote to ``runs/signoff.csv`` equal the committed ones byte for byte
(setup +5.269 ps, hold +9.746 ps, 283.18 mW, 115,968 timed endpoints, 28 exceptions). The drop on
VDD leaves 0.1 points of margin, at the lower row of tiles; no change was made for it.

Sixth run, commit 81b5073
-------------------------

A clean checkout of 81b5073 was built again with ``make -j 3 pnr-tile pnr-cluster-final`` (7 minutes).
Both levels' final DEF files came out byte-identical to those of the fifth run. The tile's run with
``--record`` gave SIGNOFF PASS (26 checks, record not applicable) in 13 minutes, with its figures
equal to the committed ones. The top's run with ``--record`` started at 16:54 UTC on twelve cores.
At 21:11 it had passed 25 checks (lock, size, structure, design, bench, equiv, coverage, gatesim,
rtl, mutants, drc, power, grid, crossings, parasitics, electrical, slack, corners, lvs, macros,
placement, exceptions, clocks, constrained and sdc) and failed none. Routing, ir, levels, goals and
record had not reported, so this run gives no verdict for the top.


Seventh run, commit 223b1b4
---------------------------

A clean checkout of 754aeef was built with ``make -j 3 pnr-tile pnr-cluster-final`` and moved to
223b1b4, which changes no input of the layout (run record Build of 223b1b4). This layout has the tile
with the gallop fix and the top's supply pins on M9 alone. The top's run with ``--record`` started at
23:35 UTC on eleven cores. At 03:43 it had passed 26 checks and failed none, among them bench,
mutants (29 of 30, control 20 of 20), gatesim, DRC, LVS, slack (84 of 84 items), clocks, the
constraint checks and ir::

    PASS  ir           2 of 2 items passed   (VDD 1.48 %, 10.3 mV at u_tile5; VSS 1.39 %, 9.7 mV)

The routing check was then in the fourth strip of its second pass over the die, at 25 to 35 minutes a
strip, and levels, goals and record had not reported. The run gives no verdict. The drop on VDD keeps
0.12 points of margin and the drop on VSS rose from 1.20% to 1.39%, with the tile's power down from
16.1 to 15.8 mW.

Eighth run, commit d2e66a9
--------------------------

A clean checkout of d2e66a9 was built with ``make -j 3 pnr-tile pnr-cluster-final``, with the layout of
223b1b4 (run record Build of d2e66a9). The top's run with ``--record`` started at 04:20 UTC on eleven
cores beside the tile's run. It had passed 16 checks and failed none (lock, size, structure, design,
equiv, bench, coverage, rtl, gatesim, mutants, grid, placement, lvs, drc, crossings and power) when the
kernel killed it for lack of memory at about 06:22, with the hand-off's IR session of the top and the
tile's release run beside it. The run gives no verdict.

The routing check, which had not reported on this layout in any run, then ran alone with
``--only routing,levels,goals`` from 07:04. Routing passed in 29 minutes (no rule violation, open,
short or wire outside the die, and no net above its top layer), levels passed, and goals could not be
judged, since its figures come from the bench and size checks, which that run left out.
A third run of the checks that neither had reported passed size, bench, macros, parasitics,
electrical, slack (84 of 84 items) and corners, and was stopped for landing with clocks, sdc,
constrained, exceptions, ir and goals still running. The three runs are parts, not a verdict.

Ninth run, commit 734ad27, after the top-level mends
----------------------------------------------------

Commit 734ad27 carries the six top-level mends of the run record Top-level mends, and both levels were
built again from synthesis on it. The top's run with ``--record`` started at 17:12 UTC on eleven cores,
beside the tile's run and later the own checks, a clean-checkout CI run and runs of single checks. Two
checks failed::

    FAIL  crossings    10 of 11 items passed
            fail unlisted/shift: 310 crossings with no [[crossing]] entry: u_clock_reset.divider_state (clk)
            to u_tuple_count_hold.value_out[9] (scan_clk), ...
    FAIL  slack        82 of 84 items passed
            fail setup/func/SS: -0.002603 ns (at least 0), fill_valid to u_memory.u_fill.write_last$_DFF_P_/D;
            1 of 28343 endpoints miss
            fail setup/mbist/SS: the same path

With ``scan_en`` free in shift, the crossing check sees the functional paths from the clock unit's
``clk`` registers (reset synchronizers and the ``cfg_clk`` divider) into the shift phases, which the
configuration listed as static in capture only. Commit 234e82b lists them for shift as well, and a
run of crossings, bench, coverage, mutants and gatesim on that commit passed all five (crossings 11 of
11; mutants 28 of 30 and 20 of 20, with mutant 97 caught by the bench of b799d24).

The setup miss lies on an input path whose last gates are four hold buffers, which the ``fill_last``
path needs at FF. The routed repair timed both corners in one session and read the path at +9.1 ps;
a session of the slow corner alone, with the constraints read after the parasitics, reads -2.1 ps.
``signoff/pending`` lists it. The other checks that had reported by 21:40 UTC passed: lock, size,
structure, design, bench, equiv, coverage, rtl, gatesim, mutants (28 of 30 and 19 of 20, survivors 1,
21 and 97), drc, placement, grid, lvs, parasitics, electrical, corners, power, macros, exceptions,
clocks, constrained and sdc. The exceptions check notes the four multicycle paths from ``scan_en`` as
resting on the project's proof or assertion, which is the cluster testbench's check of the
``scan_clk`` pause. Routing, ir, levels, goals and record had not reported when the run was left for
landing, four and a half hours in, so this record gives no figures of them for this layout.

Tenth run, commit e64aa98, after the stage of setup at the slow corner alone
----------------------------------------------------------------------------

Commit 7a1699f adds the layout stage that judges setup at the slow corner alone (run record Top-level
mends), and both levels were built again on it; the top has ten cells resized, and e64aa98 changes no
input of the layout. A run of ``--only slack,electrical`` on the build, from the working tree of
7a1699f, wrote its timing reports of ``func``, ``mbist``, ``shift`` and ``capture`` at SS before it was
stopped to free memory for the whole run, with no verdict. Their worst setup slack is +7.6 ps in
``func`` and ``mbist``, on the path from ``fill_valid`` to ``u_memory.u_fill.write_last`` that failed
on 734ad27, and +88.1 ps in ``shift`` and ``capture``.

The top's whole run with ``--record`` on a clean checkout of e64aa98 first started at 23:06 UTC on
eleven cores, beside the tile's run and that run of slack and electrical; the kernel stopped it for lack
of memory ten minutes in. It started again at 23:57 UTC on thirteen cores, with only the own checks and
a clean-checkout CI run beside it, and ended at 04:38 UTC with::

    PASS  slack        84 of 84 items passed   (setup +7.6 ps at SS, fill_valid to u_memory.u_fill.write_last; hold +7.8 ps)
    PASS  mutants      2 of 2 items passed     (survivors 1 and 21)
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.6454 % (at most 1.6), 11.5 mV at clkbuf_3_0__f__014878_ (343.44, 180.09)
    PASS  routing      6 of 6 items passed     (0 violations, opens and shorts of 80,946 signal nets)
    PASS  goals        2 of 2 items passed     (15.927 leaders per cycle; die 208,910 um2)
    SIGNOFF FAIL sju_cluster (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

VSS reads 1.312%. The power check gives 281.8 mW at the workload, against 283.2 mW on the layout of
d2e66a9, whose VDD drop was 1.48% on the same power grid; the cause of the rise was not traced, and
``signoff/pending`` lists it. The routing check's first pass over strips of the die reported router
markers on small patch rectangles, which its later passes over other strips did not; its verdict
counts no violation. The record wrote its figures to ``runs/signoff.csv``.

Eleventh run, commit e85cf85, with M5 straps at the row ends
-------------------------------------------------------------

Commit ebc40e2 adds an M5 strap of each net beside every row end that its straps left more than
0.9 um out (``runs/ir_cluster.rst``, Row ends), and e85cf85 makes the tree stage depend on it. The
top was built again from the tile's layout of e64aa98, which no input of the tile changed, and a
clean checkout of e85cf85 took that build. The whole run with ``--record`` started at 05:42 UTC on
thirteen cores. The own checks and a hand-off IR run (``make handoff-ir``) ran beside it, and at
07:13 UTC, with its drc, ir and routing checks started, the kernel stopped one of
its Python processes for lack of memory (18.4 GB resident), which ended the run with no verdict.
These checks had passed by then::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed   (survivors 1 and 21, as on e64aa98)
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    11 of 11 items passed
    PASS  power        3 of 3 items passed

The build folder of that checkout also lacked the tile's own run, which the top reads for each
tile's power and for its levels check. The power check therefore counted the tiles at what their
Liberty states, about nothing, and its pass does not stand for the workload, while levels would have
found no run of the tile. The loss was found at 08:37 UTC, too late for another whole run of over
four and a half hours in the time left. Slack, electrical, clocks, levels, routing, drc, lvs, goals and record did not report
on this layout, so the top is not signed off on it, and this run wrote nothing to
``runs/signoff.csv``.

Runs of ir, slack and routing alone on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the time left, the checks that the row-end straps can move were run alone (``--only``) on the same
checkout and build, which is no sign-off. A first run of ir alone, still without the tile's run,
counted 155 mW and read 1.08% on VDD; it does not stand for the workload. The tile's run on e64aa98,
whose GDS is the same file (equal SHA-256), was then copied into the build folder, and the second run
of ir alone counted 281 mW::

    PASS  drop/VDD     1.4686 % (at most 1.6), 10.3 mV at u_tile5 (234.792, 39.42)
    PASS  drop/VSS     1.1914 % (at most 1.6), 8.34 mV at clkbuf_2_0__f__014875_ (255.312, 199.26)
    FAIL  pending/drop/VDD  nothing fails under the pending row sju_cluster:ir:drop/VDD: remove the row

The worst VDD pin is now the supply pin of a tile in the lower row, and no longer a row end
in the spine. The pending row was removed. The run of slack alone passed 84 of 84 items::

    setup/func/SS   +7.5 ps  fill_valid to u_memory.u_fill.write_last$_DFF_P_/D   (also mbist)
    hold/func/FF    +8.1 ps  u_memory.g_return[6].u_return.taken[4] to u_memory.g_return[2].u_return.taken[4] (SI)
    setup/shift/SS  +87.7 ps

The run of routing alone passed 6 of 6 items: no violation, open or short on 80,652 signal nets, and
no net above M7.

The top's whole run with ``--record`` on this layout, which also judges clocks, electrical, levels,
drc, lvs and goals, has not been made, so the top is not signed off and ``runs/signoff.csv`` keeps the
figures of the run on e64aa98.
