Function checks after RTL freeze
================================

From RTL freeze on, CI runs the sign-off command's design, bench, coverage and mutants checks on both
levels. Coverage joined them at commit 398c787, and the two levels' checks now run beside the layout
as separate make jobs. A clean checkout ran the whole of ``make ci`` in 11 minutes 37 seconds, where
the serial run without coverage had taken 32 to 35. With the new runs and ``make bench-misses``,
a clean checkout of commit 97dff57 passed in 16 minutes 36 seconds.

A later CI run on a clean checkout of commit bdff86c failed after 1,034 seconds, and the part of its
output that was kept does not show the failing step. The disk then had 0.8 GB free. A clean checkout
of the same commit, run at once on the same machine, stopped at the top's finish stage because it
could not write its database (no space left on device). Old clean checkouts in the build cache had
filled the disk. Once they were removed, a clean checkout of the same commit passed ``make ci`` in
21 minutes 3 seconds, with 7.3 GB in ``build/`` at the end. ``.ci/run`` now stops at once, with a
message, when ``build/`` has less than 12 GB free. It was seen to stop with ``CI_MIN_FREE_GB=100000``.

Surviving mutants
-----------------

The mutant draw does not depend on the bench, so the same mutants were judged before and after the
new runs. Before, tile mutant 101 (the turn bit of the tile's request port inverted) survived every
run, and top mutant 17 survived in CI. The draws in CI and in the full sign-off run differ at that
one number: in CI it is the tuple counter cleared on both cycles of a clear, and in the full run the
end counter's reset stuck at 1, which the interlock run already catches. Why the two draws differ was
not looked into. Both versions are caught now.

Two runs were added:

* ``counters`` writes each counter's clear during dense traffic, six times a counter, and checks that
  LEADER_COUNT, TUPLE_COUNT and END_COUNT all start counting again at one edge (interface, section
  Registers: an event reaches its count five cycles after the port, and a clear acts at the
  first edge after the write).
* ``gallop`` now also sends one miss from both lanes of each tile into one bank, after one lane has
  sent the tile's last request, and checks that the other lane goes first with its uncontended
  latency.

The sign-off command's design check admits twelve bench runs, and these make twelve.

.. list-table:: Mutants caught, sign-off command at commit 6536754 against e225584
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - All, before
     - All, after
     - Control, before and after
   * - tile
     - 28 of 30
     - 28 of 30
     - 16 of 20, then 17 of 20
   * - top
     - 27 or 28 of 30
     - 28 of 30
     - 20 of 20

Coverage stayed at 100% of lines and branches in the tile and 99.3% of both at the top. The bench
figures (15.927 leaders a cycle, 3,187 cycles, misses of 7 and 22 cycles) did not move, and gatesim
passed its 24 items at each level. Tile mutants 7, 26, 96, 100 and 103 and top mutants 1 and 21
survive; the README gives the reason for each.

The lone lane's gallop
----------------------

A probe for mutants 7, 96 and 103 found that a lane running alone never starts a gallop. The gallop
starts only in a cycle in which the offset is 4, eight slides have been counted and the next line is
missing. After a slide the offset holds 3, and a lone lane's returns arrive one line every two
cycles, so the next line is never missing in a cycle with offset 4. In a probe run, not kept, with all
sixteen lanes on one leader in line 1,000, the lanes galloped after 8 to 12 slides.

.. list-table:: Lane 0 alone, one leader in line 1,000 of a full array (``+test=gallop_alone``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Design
     - Gallop section
   * - requests
     - 1,004
     - about 60
   * - cycles from leader to tuple
     - 2,008
     -

The run stayed in ``tb/misses.list`` and the miss in ``signoff/pending`` until commit 2fe9f7b changed
the start condition, after RTL freeze and for this failing run. The run record Gallop of a lane alone
gives the fix and its figures: 48 requests and 154 cycles, 7 rounds of 28 probes.
