Top clock tree and global route
===============================

The clock tree was built on the placement of the record "Top placement: return selects, band
heights and the tuple port" (last column), with the tile's slow and fast views of commit 293ed87. The
tree and the repairs after it were run at both corners, and timing is read on estimated wires after the
tree and on the global route, and the last run was routed.

Clock tree
----------

One tree is built for ``clk`` through the four group muxes, the divider and the ``cfg_clk`` mux, and
one for ``scan_clk`` through the four phase gates, so each shift phase runs down the same group tree
as ``clk``. The tiles' clock pins are balanced with the insertion delay of their view (139 to 162 ps at
SS). The constraints are read again once the tree is built, so that the port budgets count from its
mean arrival, and ``scan_en`` is freed for the hold repair of the shift paths, with a buffer tree from
the slew and load repair.

.. list-table:: Tree
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``clk``
     - ``scan_clk``
   * - sinks
     - 11,944
     - 9
   * - clock buffers
     - 597
     - 26
   * - latency at the registers
     - 212 to 414 ps
     - 58 to 359 ps
   * - skew of the tree's own branches
     - 61.6 ps
     - 45.1 ps
   * - largest slew at a register
     - 66.5 ps
     - 13.6 ps

The first tries took the sixteen SRAM clock pins off the tree while it was built and hung each one
afterwards on a leaf net of its own bank's registers. The leaf chosen by the count of registers drove
the pin over a long wire and clocked it at 561 ps, against 380 ps at the bank's registers, and the
leaf nearest the pin did little better. Every SRAM input then needed up to fourteen hold buffers. With
the pins left on the tree, each SRAM is clocked within 6 ps of the mean of its bank's registers (the
stage report lists all sixteen).

.. list-table:: SRAM clock pins
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM clock
     - Hold buffers
     - Share of cell area
     - Setup after the tree
   * - hung on the leaf with most bank registers
     - 12,037
     - 9.05%
     - -97 ps
   * - hung on the leaf nearest the pin
     - 10,940
     - 8.50%
     - -41 ps
   * - left on the tree
     - 1,823
     - 1.44%
     - -47 ps

The first row was taken on the placement before the port strip was added, the others on the same
placement.

After the tree the forwarded ``cfg_clk`` meets its window with 218 ps to spare. The worst paths are
the tiles' own chain outputs into the north ``scan_out`` ports (-47 ps and, rebuilt, -38 ps, from
``u_tile4``, with the 40% budget that the functional mode gives them) and the return lines into
``u_tile2`` and ``u_tile3`` (-35 ps). The divider register reads -33 ps in the rebuilt run, because the
tree clocks it about 280 ps ahead of the core reset synchronizer that holds it. Hold is met at both
corners with 10 ps to spare.

Global route
------------

The first run below is on the tile's views of commit 293ed87, the second on the views in the build
folder, which the tile's later flow wrote from the same tile netlist (see the placement record).

.. list-table:: Runs
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - After the tree
     - First global route
     - After repair
     - After the tree, rebuilt
     - First global route, rebuilt
     - After repair, rebuilt
   * - worst setup slack
     - -46.8 ps
     - -76.5 ps
     - -51.1 ps
     - -38.3 ps
     - -64.9 ps
     - -31.0 ps
   * - total negative slack
     - -2.49 ns
     - -14.28 ns
     - -7.23 ns
     - -0.40 ns
     - -13.81 ns
     - -2.30 ns
   * - worst hold slack
     - +10.0 ps
     - -8.7 ps
     - +7.3 ps
     - +9.9 ps
     - -12.4 ps
     - +6.0 ps
   * - hold buffers
     - 1,823 (1.4%)
     - no change
     - 873 more
     - 2,639 (2.1%)
     - no change
     - 1,786 more
   * - overflow
     - not taken
     - 2,836 tracks
     - 3,120 tracks
     - not taken
     - 486 tracks
     - 2,602 tracks
   * - die above capacity
     - not taken
     - 0.8%
     - 0.8%
     - not taken
     - 0.3%
     - 0.3%
   * - cell area
     - 82,284 um\ :sup:`2`
     - 82,284 um\ :sup:`2`
     - 84,516 um\ :sup:`2`
     - 82,285 um\ :sup:`2`
     - 82,285 um\ :sup:`2`
     - 84,746 um\ :sup:`2`

No detailed routing was run, so there is no DRC count. The repair after the global route adds about
2,400 um\ :sup:`2` of buffers and sizes, most of them in the lower band's middle, and the overflow grows
with them.

The failing ends after repair are almost all the banks' return grant registers, at the end of the
return arbitration loop, and a few return lines into the tiles::

    u_memory.g_return[0].u_return.taken[13]  ->  u_memory.g_bank[12].u_bank.return_grant_part[8]   -51 ps
    (rebuilt)                                    u_tile1/ret_data[88]                              -31 ps
    (rebuilt)                                    u_memory.g_bank[13].u_bank.return_grant_part[8]   -28 ps

The loop runs from the arbiters' ``taken`` registers through the pop of each bank, the round-robin pick
and the or over the eight tiles to every bank, seventeen gates and about 100 um of wire from the
arbiters, which sit together in the lower band's middle. On the global route the tree of group 0
clocks the arbiter at 418 ps and the tree of group 3 the bank at 332 ps, so the path also loses 86 ps of
skew between two group trees that were within 62 ps on the estimate of the tree.

Evening the trees out once more on the global route's parasitics, in the tree stage, took the skew of
``clk`` from 81 to 67 ps on that estimate. The worst path after repair then read -42.0 ps, but the
total negative slack grew to -10.0 ns and the overflow to 4,726 tracks, so the step was not kept. A
lower band of 62 um gave a placement with 616 tracks of overflow but a worse tree (-88.6 ps after it)
and -80.8 ps after repair on the global route.

Later clock at the return grants
--------------------------------

Every path out of a bank's return grant registers stays inside the bank, into the queue's entry moves,
and had 75 ps or more to spare on the global route. These 160 registers are now clocked through one
extra buffer on a branch of their own under each of their 87 leaf nets, and the branches are kept out
of later repair. The run below was made through the make targets. The tile's views in the build folder
were written again while it ran, and its placement came out with 1,199 tracks of overflow (0.3%) in
place of 488, so its placed figures are not those of the placement record. Its worst placed ends are
the top's own chain outputs (``scan_out[34]``, -591 ps placed and -38 ps after the tree), whose last
registers the port strip moved after the chains were ordered.

.. list-table:: Later return grant clocks
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - After the tree
     - First global route
     - After repair
   * - worst setup slack
     - -49.2 ps
     - -17.6 ps
     - -20.7 ps
   * - total negative slack
     - -0.15 ns
     - -0.05 ns
     - -0.59 ns
   * - worst hold slack
     - +9.9 ps
     - -23.2 ps
     - +5.6 ps
   * - hold buffers
     - 1,777 (1.3%)
     - no change
     - 1,586 more
   * - overflow
     - not taken
     - 2,006 tracks
     - 3,161 tracks
   * - cell area
     - 82,959 um\ :sup:`2`
     - 82,959 um\ :sup:`2`
     - 84,550 um\ :sup:`2`

The worst path after the tree is the tile's chain output ``scan_out[16]`` (-49 ps). On the global route
only ten functional ends fail after repair, all in the arbitration loop: the return grants of banks 2
and 13 (-21 to -14 ps) and one arbiter's ``mask`` register (-18 ps). The repair for hold takes back
some of the setup that the first global route showed, and the stage still stops at the routing floor.

A second buffer on each branch, on the same placement and views, closes the loop. The global route
then meets setup and hold after repair, and only its overflow keeps detailed routing back. The run
was stopped by hand ahead of detailed routing, since the routing stage checks timing but not overflow.

.. list-table:: Two buffers on each return grant branch
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - After the tree
     - First global route
     - After repair
   * - worst setup slack
     - -43.0 ps
     - -0.4 ps
     - +2.0 ps
   * - total negative slack
     - -0.10 ns
     - -0.4 ps
     - 0
   * - worst hold slack
     - +9.9 ps
     - -18.2 ps
     - +7.8 ps
   * - hold buffers
     - 1,733 (1.3%)
     - no change
     - 1,693 more
   * - overflow
     - not taken
     - 1,255 tracks
     - 3,084 tracks
   * - die above capacity
     - not taken
     - 0.6%
     - 0.6%
   * - cell area
     - 82,557 um\ :sup:`2`
     - 82,557 um\ :sup:`2`
     - 84,624 um\ :sup:`2`

After the tree the worst ends are the chain outputs ``scan_out[34]`` and ``scan_out[16]`` (-43 and
-31 ps), which the repair on the global route brings inside the clock. SLVT cells are 32.1% of the
cells after the tree here and 35.9% in the one-buffer run, against a limit of 32%, because the
repairs reach for the fastest flavour first.

Routed top
----------

Two more changes came from the runs above. The lower band was taken to 70 um, and clock inverters
were kept out of repair (see the placement record). Abutted SRAM pairs (banks 1 and 2, 5 and 6, 9 and
10, 13 and 14) broke the M4 spacing rule where their edges stood 20 nm apart: the router left four
markers between the macros and its check of the filled layout found 1,752 more between their supply
pins and the neighbour's obstruction. Such macros now keep one site between them. With these the
flow was run from the floorplan to the final database. The global route after repair overflowed by 82
tracks on 82 gcell edges (0.1% of the die over 100%), with setup and hold met, so detailed routing was
started.

.. list-table:: Routed run
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Placed
     - After the tree
     - Global route, repaired
     - Routed
     - Final
   * - worst setup slack
     - -18 ps
     - +2.7 ps
     - +10.9 ps
     - +8.4 ps
     - +4.5 ps
   * - total negative slack
     - -41 ps
     - 0
     - 0
     - 0
     - 0
   * - worst hold slack
     - not taken
     - +9.3 ps
     - +10.1 ps
     - +5.4 ps
     - +5.4 ps
   * - overflow
     - 63 tracks
     - not taken
     - 82 tracks
     - none
     - none
   * - routing markers
     - not taken
     - not taken
     - not taken
     - 0
     - 0
   * - cell area
     - 81,204 um\ :sup:`2`
     - 81,460 um\ :sup:`2`
     - 82,121 um\ :sup:`2`
     - 82,121 um\ :sup:`2`
     - 82,121 um\ :sup:`2`

The placed figures leave out ``cfg_clk``, which the tree puts 218 ps inside its window, and the worst
placed ends are the tiles' chain outputs (``scan_out[20]``, -18 ps). On the first global route, before
repair, setup read -38.1 ps and hold -15.3 ps. The tree took 1,618 hold buffers (1.4% of the cell area)
and the repair on the global route 1,318 more. The router needed eight rounds (9,658 markers after the
first). The routed and final figures are on the router's own extraction, with the slow and fast
corners loaded. SLVT cells are 15.1% of the cells after the tree and 31.7% after
the repair on the global route, just inside the limit of 32%. The die is 554.3 by 369.4 um, and the
chains hold 2,956 to 2,987 registers.

What remains
------------

The return arbitration loop closes only with two buffers of skew lent to the banks' return grant
registers. In the RTL either the bank's return grant should be
registered one cycle after the pick, with the read data queue keeping one more entry free, or each bank
should form its own pop from copies of the ``taken`` registers placed beside it.
The routing stage checks timing but not overflow before detailed routing, and the routed run began
with 82 tracks of overflow. The SLVT share sits at the limit and has no margin. Sign-off was not run on
the final database, the drop analysis and the check of the four shift phases' offsets were not made,
and the final timing is the router's own extraction, not sign-off's.
