Equivalence: routed tile, latest top
====================================

The equivalence checker compared the last layout netlist of each level with the RTL that the design
descriptions list, with ``make equiv-tile`` and ``make equiv-cluster`` at commit 8cb2d0b, four threads
each. The tile was proved on its routed netlist. The top was not, and the stage fails there as it should.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 10 30

   * - Level
     - Netlist
     - Result
     - Wall time
     - Compared
   * - ``sju_tile``
     - ``build/sju_tile/pnr/final.v`` (routed, after the ECO)
     - equivalent, exit 0
     - 6 s
     - 96 points (90 output bits, 6 register inputs), 6,346 registers each side
   * - ``sju_cluster``
     - ``global_route`` database of 03:51, written out as Verilog
     - not equivalent, exit 1
     - 23 s
     - 4,807 points (603 output bits, 4,192 tile and SRAM pins, 12 register inputs), 11,927 registers
   * - ``sju_cluster``
     - ``place`` database of 03:53, from a new layout run
     - not equivalent, exit 1
     - 25 s
     - as above

The tile's proof holds with ``scan_en`` at 0, the scan outputs taken off and the registers matched by
behaviour. The top was checked with ``scan_en`` and ``test_mode`` at 0 and the eight tiles as black boxes.

Top: the layout is older than the RTL
-------------------------------------

The checker's diagnosis of the top::

   points that differ, with registers paired by name or behaviour (16455): axi_arready, axi_awready,
     axi_bresp[0], axi_bresp[1] and 16451 more
   registers without partner (none found): golden _28633_[1], golden _28633_[2], golden _28633_[3],
     candidate u_clock_reset.u_cfg_port.enable_stages[0]$_DFF_PN0_ and 3 more

``_28633_`` is the four-stage ``sju_port_gate`` of commit 814651d, while the netlist still holds the
two enable and two reset stages of the ``sju_reset_sync`` that it replaced. The top's synthesis run
record gives the checksum of ``sju_clock_reset.sv`` at commit 57ef9aa, so the top's synthesis and every
layout stage after it predate the port gate change. The top must be synthesized and laid out again
before it can pass.

Top: a second difference at the configuration clock
---------------------------------------------------

To separate the two causes, the reference was also written from the RTL of commit 57ef9aa, which the
netlist was built from. The top's netlist still differs from it, and so does the top's synthesized
netlist. With both designs started from a reset of ``rst_n`` and ``cfg_rst_n`` held for 8 cycles, the
synthesized netlist differs at 76 points, every one a register of ``sju_axi_regs`` on ``cfg_clk``. The
reference writer warns at the divider::

   rtl/sju_clock_reset.sv:23: divider_state clocks a block that reads registers of the same edge:
     simulation takes their new values, the cells race

This points at the AXI block reading ``clk`` registers on the ``cfg_clk`` edge that the divider makes
from the same ``clk`` edge, where the RTL and the cells take different values. The cause has not been
confirmed, and it must be resolved in the clock unit or explained before the top can be proved.

Failing demonstration
---------------------

A copy of the routed tile netlist with one gate changed (``_23145_`` from ``AND2x2_ASAP7_75t_R`` to
``OR2x2_ASAP7_75t_R``) was given to ``make equiv-tile``. It failed with exit 1 after 31 s, the first
difference at ``lane_busy[0]`` and 5,978 points differing. A wall budget of 1 s on the true netlist ended
with no answer (exit 2) and failed the target too. Neither run left the ``proved`` mark.

Not checked
-----------

* The scan chains and the scan outputs, which are taken off both designs.
* At the top, ``test_mode`` and every scan phase, glitches on the clock muxes and clock crossings,
  since the control rule is off with two input clocks.
* The tile's contents at the top, which rest on the tile's own proof.
