Runs
====

Each row is a run that decided something. Slack is at SS with 5% OCV and 20 ps of setup
uncertainty (8 ps of hold), from the flow's own timing unless the row names the sign-off command.
Synthesis rows give the netlist timing with ideal clocks and no repair buffers. Area is the
standard cell area without the SRAMs and tiles. The record beside each row gives the paths, the
diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 13 10 14 9 9 9 10 8 9 19

   * - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile
     - e7b69ad
     - synthesis
     - -63.6
     - -3,300
     -
     -
     -
     - 3,430
     - synthesis.rst
   * - tile
     - 266fa28
     - synthesis
     - -23.3
     - -179
     -
     -
     -
     - 3,544
     - synthesis.rst
   * - tile
     - -
     - placement, no setup repair
     - -56.0
     - -275
     -
     -
     -
     - 4,020
     - place_tile.rst
   * - tile
     - -
     - global route
     - +9.7
     - 0
     -
     - 0
     -
     - 4,028
     - place_tile.rst
   * - tile
     - -
     - detailed route, first
     - -14.3
     - -680
     - +2.0
     - 0
     - 0
     - 4,311
     - route_tile.rst
   * - tile
     - -
     - final, routed repair
     - +3.7
     - 0
     - +5.1
     - 0
     - 0
     - 4,311
     - route_tile.rst
   * - tile
     - -
     - sign-off, port buffers kept
     - +3.9
     - 0
     - +9.3
     - 0
     - 0
     - 4,327
     - signoff_tile.rst
   * - top
     - 91af520
     - synthesis
     - -131.1
     - -46,645
     -
     -
     -
     - 6,841
     - synthesis.rst
   * - top
     - -
     - placement, no setup repair
     - -1,280
     -
     -
     -
     -
     -
     - place_cluster.rst
   * - top
     - -
     - global route, 30 um bands
     - -170
     -
     -
     - 30,220
     -
     -
     - place_cluster.rst
   * - top
     - 293ed87
     - global route, 38 and 70 um bands
     - met
     -
     -
     - 63
     -
     -
     - place_cluster_bands.rst
   * - top
     - 293ed87
     - final
     - +4.5
     - 0
     - +5.4
     - 82 at global route
     - 0
     -
     - route_cluster.rst
   * - top
     - ede0971
     - final, clean build of both levels
     - +5.4
     - 0
     - +4.7
     -
     - 0
     - 10,539
     - this table
   * - top
     - 044c28c
     - sign-off, clean build with input buffers
     - met
     - 0
     - met
     -
     - 0
     - 10,589
     - signoff_cluster.rst
   * - tile
     - 8277a1b
     - sign-off, clean build, record rewritten
     - +7.0
     - 0
     - +5.0
     -
     - 0
     - 4,324
     - signoff_cluster.rst
   * - top
     - 3b2240f
     - final, denser M5 and M6 straps
     - +8.4
     - 0
     - +9.9
     -
     - 0
     - 10,526
     - ir_cluster.rst
   * - top
     - 8277a1b
     - sign-off, clean build
     - +5.3
     - 0
     - +9.7
     -
     - 0
     - 10,526
     - signoff_cluster.rst
   * - top
     - 1c714d3
     - sign-off with record, clean build
     - +5.3
     - 0
     - +9.7
     -
     - 0
     - 10,526
     - signoff_cluster.rst
   * - top
     - 4ac2cab
     - SIGNOFF PASS with record, clean build
     - +5.3
     - 0
     - +9.7
     -
     - 0
     - 10,526
     - signoff_cluster.rst
   * - tile
     - 2fe9f7b
     - routed, gallop fix
     - +0.4
     - 0
     - +10.2
     -
     - 0
     - 4,317
     - gallop_fix.rst
   * - tile
     - 223b1b4
     - SIGNOFF PASS with record, clean build
     - +1.3
     - 0
     - +10.3
     -
     - 0
     - 4,317
     - signoff_tile.rst
   * - top
     - 223b1b4
     - sign-off with record, clean build, no verdict (routing not reported)
     - none negative
     - 0
     - none negative
     -
     - 0
     - 10,941
     - signoff_cluster.rst
   * - tile
     - d2e66a9
     - SIGNOFF PASS with record, and with the release bars, clean build
     - +1.3
     - 0
     - +10.3
     -
     - 0
     - 4,317
     - build_d2e66a9.rst
   * - top
     - d2e66a9
     - sign-off with record, clean build, killed for lack of memory after 16 checks passed (no verdict)
     - +7.8 (flow)
     - 0
     - +8.2 (flow)
     -
     - 0
     - 10,941
     - build_d2e66a9.rst
   * - tile
     - 734ad27
     - SIGNOFF PASS with record, build after the top-level mends
     - +4.6
     - 0
     - +10.1
     -
     - 0
     - 4,330
     - signoff_tile.rst
   * - top
     - 734ad27
     - sign-off with record, build after the top-level mends: fails slack (-2.6 ps, one port path) and crossings (configuration, listed since 234e82b)
     - -2.6
     - -2.6
     - none negative
     -
     - 0
     - 10,893
     - top_mends.rst
   * - top
     - 7a1699f
     - routed, setup stage at the slow corner alone after the routed repair (flow timing, slow corner alone)
     - +8.3
     - 0
     - +8.0 (both corners, before the stage)
     -
     - 0
     - 10,893
     - top_mends.rst
   * - tile
     - e64aa98
     - SIGNOFF PASS with record; layout of 734ad27, passed on by the setup stage
     - +4.6
     - 0
     - +10.1
     -
     - 0
     - 4,330
     - signoff_tile.rst
   * - top
     - e64aa98
     - sign-off with record: fails ir (VDD 1.645% against 1.6%); 28 checks pass
     - +7.6
     - 0
     - +7.8
     -
     - 0
     - 10,894
     - signoff_cluster.rst
   * - top
     - ebc40e2
     - routed with M5 straps at the row ends; setup stage at the slow corner alone (flow timing)
     - +7.1
     - 0
     - +8.3 (both corners)
     -
     - 0
     - 10,643
     - ir_cluster.rst
   * - top
     - e85cf85
     - sign-off checks ir, slack and routing alone on the layout of ebc40e2, no sign-off: VDD 1.469%, VSS 1.191%; the whole run was stopped for lack of memory after 14 checks passed
     - +7.5
     - 0
     - +8.1
     -
     - 0
     - 10,643
     - signoff_cluster.rst

The function checks after RTL freeze, which change no layout, are recorded in function.rst. The probe of the tile's surviving mutant 100, which changes no file of the design, is recorded in
mutant_probe.rst.

A dash in the commit column marks a run whose record does not name its commit. The row of ede0971 is a build of both levels from a clean checkout, synthesis to the top's GDS, in 4
minutes 24 seconds on eight threads. Its routed levels pass the routed-level check of CI
(``scripts/check_routed.py``), which was seen to fail on a copy of the top's figures with -12.5 ps
of setup and on an earlier top report with 1,756 router violations.
