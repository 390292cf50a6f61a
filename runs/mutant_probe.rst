Probe of tile mutant 100
========================

The mutant
----------

The tile's sign-off draw holds mutant 100 in its control part: ``rtl/sju_lane.sv`` line 830,
``rob_state[entry] == ENTRY_PENDING`` stuck at 0 for reorder entry 1 of lane 1, in the logic of
``lines_outstanding``. No bench run caught it. The sign-off command's bounded proof found no difference
in 7 frames and its unbounded proof stopped at its time limit, so the command calls it survived, not
equivalent (tile run of d2e66a9, ``mutants/mutants.csv`` and ``proofs/spread100.log`` in its folder).

Reasoning
---------

``lines_outstanding`` has one reader, ``busy``, which ORs it with ``open``, ``head_valid``,
``queued_valid``, ``end_pending`` and the held tuples. Entry 1 is a queue entry. It is allocated only by
a prefetch, which needs ``open``, or by a gallop probe, which the lane sends inside a stream. The queue
of a stream is dropped one cycle after the stream closes (``stream_closed``), and a dropped entry counts
in ``lines_outstanding`` through the ``ENTRY_DROPPED`` term, which the mutant keeps. So entry 1 can be
pending with ``open`` low only in that one cycle, and the edge that clears ``open`` sets ``end_pending``,
which holds ``busy`` high through it. ``busy`` then cannot differ, and neither can ``lane_busy`` or the
busy bits of ``STATUS``. This argument was read from the RTL; it is not a proof.

Probe
-----

``scripts/probe_pending_term.py`` writes a copy of the lane and the tile with the mutant, in lane 1 of
every tile, and beside it a probe that counts the cycles in which the mutant's ``lines_outstanding`` and
``busy`` differ from the design's. It runs the twelve runs of ``tb/runs.list`` on the cluster testbench
and the tile testbench's three runs, under Verilator, at commit d2e66a9's RTL and benches (run of
2026-12-24)::

    python3 scripts/probe_pending_term.py --entry 1

    bench    verdict      lanes lines_outstanding   busy  run
    cluster  BENCH PASS       8               762      0  +test=workload
    cluster  BENCH PASS       8                81      0  +test=random +case=random_a +seed=1
    cluster  BENCH PASS       8               159      0  +test=random +case=random_b +seed=2
    cluster  BENCH PASS       8               995      0  +test=gallop,gallop_alone
    cluster  BENCH PASS       8                68      0  +test=interlock
    cluster  BENCH PASS       8               807      0  +test=limits
    cluster  BENCH PASS       8               128      0  +test=axi
    cluster  BENCH PASS       8               222      0  +test=reset
    cluster  BENCH PASS       8                 0      0  +test=bist
    cluster  BENCH PASS       8                 0      0  +test=bist +fault_bank=9 ... (both faults)
    cluster  BENCH PASS       8                 2      0  +test=modes
    cluster  BENCH PASS       8              1314      0  +test=counters
    tile     BENCH PASS       1                 0      0  +test=exact
    tile     BENCH PASS       1                22      0  +test=delayed +seed=1
    tile     BENCH PASS       1                25      0  +test=delayed +seed=2
    cycles in which busy differs, all runs: 0

``lines_outstanding`` differs in 4,585 lane cycles and ``busy`` in none. A first probe by hand on the
tile testbench printed the lane's state in each such cycle: ``open`` or ``end_pending`` was high in
every one. A short-stream run of the tile testbench, written to hold a line out after a stream's end
(one to three leaders that hit in line 0, on idle banks and with returns held back), left a line out
after all 24 of its streams and passed on the mutant too; it was not kept, since it catches nothing
that the exact run does not.

The probe sees a difference where one exists: with ``--entry all``, which removes the pending term of
every entry, ``busy`` differs in 1,609 cycles and every run fails but the BIST run with two faults, in
which no lane works::

    python3 scripts/probe_pending_term.py --entry all --out build/probe_all

    cluster  BENCH FAIL       8             80636    116  +test=workload
    tile     BENCH FAIL 10 errors     1             12022      8  +test=exact
    cycles in which busy differs, all runs: 1609

There the lane's entries for the next stream's first lines are out while the lane is otherwise idle,
first just after reset, and the tile testbench's check that ``lane_busy`` is high while a line is
outstanding fails.

Result
------

No run of either bench, and by the argument above no port or register, can show mutant 100. It stays a
listed survivor, with this record as its argument.
