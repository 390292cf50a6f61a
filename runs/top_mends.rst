Top-level mends: AXI writes, loads in a row, one-edge reset, scan phases, scan_en, chains
=========================================================================================

Six defects of the top level were mended in one change to the layout (commits 8752bc0 to ba75a7b),
and both levels were laid out again from synthesis. Four were shown by simulation at the cluster's
ports, and the cluster testbench now has a check for each that fails on the former RTL. The other two
came from the constraint files, the flow and the chain definition.

Failing cases and causes
------------------------

The testbench checks were written from the interface and the integration notes, then run on the
former RTL (commit 1c1640f). Under Verilator they gave:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Message on the former RTL
     - Cause
   * - ``+test=axi``
     - ``write of 00001230 to 004, address offered 2 and data 0 cfg_clk cycles in: no response within
       200 cycles``
     - the write readies were high while idle, but a write was taken only with both valids, so a
       channel that transferred alone was lost
   * - ``+test=interlock``
     - ``lane 0: stream opened at edge 9 after fill_valid rose, before the fill ended``, for every
       offset from 0 to 11 cycles after ``fill_last``; alike for BIST starts, a fill and a start pending
       together (edge 309) and a start or fill during a run (edges 2,484 and 2,583)
     - the interlock's release always went to idle, and refuse follows the next state, so a load
       requested during a load reopened every slot for one cycle
   * - ``+test=reset``
     - ``leader_ready ffff at edge 3 of the core reset's release``, then ``record hit {0, 4}, expected
       hit {0, 3}``; ``tuple_valid ffff at edge 3`` and a stale record 00018007; ``fill_ready high at
       edge 3``
     - the port gate loaded the second reset stage, which the asynchronous reset did not clear, and a
       reset seen at one edge reached the top units and the tiles as one-cycle pulses one edge apart
   * - ``+test=modes``
     - ``second test-mode entry: cfg_clk (phase 2) after scan_clk rises 0 to 9 is 0001000100, expected
       0000010001``; in four states every entry gives ``0xxxxxxxxx``
     - the ``test_mode`` synchronizer on ``scan_clk`` kept its state while ``scan_clk`` was stopped,
       and nothing cleared it at power-up

``scan_en`` was held by case analysis in every mode of both levels, and the flow cut it with a false
path, so no path from it was timed anywhere. A budget of 1.6 ns after phase 0 would also have ended
after the rise of phase 1. The chain balance check counted only the top's own four chains (2,956 to
3,050 registers, 3.1%), while the top's 32 tile chains have 1,586 registers, a spread of 48% at the
ports.

Mends
-----

- Both AXI4-Lite write readies are one register, loaded with ``axi_awvalid && axi_wvalid``, so they
  rise in the cycle after both valids are seen and AW and W transfer at one edge.
- The release state goes on to drain when a load is requested, so the slots stay closed between loads.
- The core reset synchronizer asserts asynchronously and releases on the second ``clk`` edge, as
  before, so a reset seen at one edge is low at three and every unit's reset overlaps.
- The ``test_mode`` synchronizer (``sju_clear_sync``) is cleared while ``test_mode`` is low.
- ``scan_en`` changes only in a pause of ``scan_clk`` after a phase 3 pulse. The shift and capture
  constraints of both levels time it with a two-cycle setup and hold at the pulse before the change,
  1.6 ns after ``shift_clk3`` at the top and 6.0 ns after the tile's edge in the tile. The testbench
  fails a run that changes ``scan_en`` in test mode outside such a pause, which four bad drives were
  seen to trigger.
- The top's own registers form eight chains, two a phase (``scan_in`` and ``scan_out`` are 40 bits),
  with the fill data spread over the phases by bytes. The balance check counts every chain at a level's
  ports, a tile chain with its registers.

Build
-----

Both levels were built from synthesis with ``make -j 3 pnr-tile pnr-cluster-final`` (four threads a
stage) on commit 734ad27; commits up to ba75a7b change no input of the layout. The first attempt
stopped at the top's global route with hold at -382 ps: the flow's multicycle hold on ``scan_en``
counted launch periods of ``clk`` against ``cfg_clk`` registers, and hold repair chained buffers into
``scan_en``. Both multipliers now count the capture clock's periods (commit 5a00d85).

.. list-table:: Flow figures of the routed levels
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Top, build of d2e66a9
     - Top, build of 734ad27
     - Tile, build of 734ad27
   * - setup, flow timing at SS
     - +7.8 ps
     - +9.1 ps
     - +3.2 ps
   * - hold, flow timing at FF
     - +8.2 ps
     - +8.0 ps
     - +10.8 ps
   * - cells
     - 76,765
     - 77,136
     - 25,806
   * - cell area
     - 10,940.7 um\ :sup:`2`
     - 10,893.0 um\ :sup:`2`
     - 4,329.8 um\ :sup:`2`
   * - SLVT share
     - 31.3%
     - 26.6%
     - 7.8%
   * - top chains at the ports
     - 2,956 to 3,050 registers (4 chains)
     - 1,509 to 1,513 registers (8 chains)
     - 4 chains of 1,586
   * - full load
     - 3,050 shift cycles
     - 1,586 shift cycles
     -

The scan stage gave the top's chains 32 to 39 1,512, 1,513, 1,511, 1,511, 1,510, 1,510, 1,509 and 1,509
registers, so the 40 chains at the top's ports span 1,509 to 1,586 registers, a spread of 4.9%.

Timing of scan_en
-----------------

On the routed tile alone at SS, with the shift constraints, 6,344 of 6,344 scan registers have a timed
path from ``scan_en``, with worst setup slack +1,482 ps. With the tile's former shift constraints the
same run times none. The flat timing of the own checks now requires such a path to every scan
register of the top and the eight tiles in shift and capture at both corners.

Setup at the slow corner alone
------------------------------

The sign-off run on 734ad27 found -2.6 ps at SS from ``fill_valid`` to ``u_memory.u_fill.write_last``,
a path that the routed repair had read at +9.1 ps. Each port budget counts from a reference register
that the constraints choose when they are read, the one whose clock arrival lies nearest the mean. The
routed repair read them before extraction, on the routed clock tree's estimated wires, and with both
corners loaded, where the reference is chosen for the two corners together; sign-off reads them after
the parasitics, one corner at a time. Readings of the routed databases of that build at SS, each in a
session of its own (``flow/common.tcl`` with the level's functional constraints):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Session
     - Top, worst setup
     - Tile, worst setup
   * - both corners, constraints before the parasitics (the repair)
     - +9.1 ps
     - +1.8 ps
   * - both corners, constraints after the parasitics
     - -2.1 ps
     - -3.4 ps
   * - slow corner alone, constraints before the parasitics
     - -5.7 ps
     - -0.9 ps
   * - slow corner alone, constraints after the parasitics
     - -2.1 ps
     - +2.6 ps
   * - sign-off, SS
     - -2.6 ps
     - +4.6 ps

The tile's first four rows were read on a database that differs from the signed-off one by a routed
repair of four rounds, made while the flow read the constraints after the parasitics with both corners
loaded; that flow was not kept. On the signed-off tile database the slow corner alone with the
constraints after the parasitics reads +4.3 ps (the build below). Only the session of the slow corner alone with the constraints after the
parasitics follows sign-off at both levels. The own checks' flat timing had read the constraints first
as well, and gave -5.7 ps on the top's path.

Commit 7a1699f adds a stage ``eco_setup`` after the routed repair at both levels. It loads the slow
libraries alone, reads the constraints after the SPEF and repairs setup by resizing only, with
incremental routing, in rounds until 3 ps remain; a round that leaves setup worse than it found it is
not kept, since a resize moves clock arrivals and with them the reference registers. The hold repair at
both corners before it is unchanged. The flat timing now reads the parasitics before the constraints.

Both levels were built again with ``make -j 3 pnr-tile pnr-cluster-final`` on 7a1699f. Every stage up to
the routed repair gave the databases of 734ad27 again. The tile's stage read +4.3 ps and passed the
layout on unchanged. At the top it read -2.15 ps, resized ten cells (five up, two down, three to
another threshold voltage) and read +8.3 ps after routing again, with no router violations; cells
stay at 77,136 and the SLVT share at 26.6%.

Sign-off
--------

See the sign-off records of both levels (``signoff_tile.rst`` and ``signoff_cluster.rst``, runs on
734ad27) and the runs table.
