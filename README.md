# Sumner-SJU

Sumner-SJU is the sparse stream join cluster of a sparse attention and convolution accelerator. Sixteen
join lanes, two in each of eight hardened tiles, intersect sorted 32-bit leader streams with one follower
array of up to 16,384 coordinates held in sixteen 256 x 128 SRAM banks. The banks, a request and return
crossbar, the leader distributor, the tuple collector, AXI4-Lite registers and a March C- memory BIST sit
in the top level between the two rows of tiles. The cluster is built in ASAP7 for a 714 ps clock, with
full scan shifted on four staggered phases.

![Top level, 554 x 369 um, tiles above and below the SRAM spine](doc/images/sju_cluster.png)

**The design is not signed off.** On the clean build at 5ff3ebe the tile passes every check except its
record, whose areas changed because the floorplan now counts post-route growth (utilization 72.0%). The
top passes 24 checks, DRC and the output port buffers among them. Static drop is still over its limit
(2.78% VDD and 2.64% VSS against 1.6%), mutants catch 83.3% against 85%, and the memory BIST simulation
on the final netlist fails. `signoff/pending` lists each open item with its figure and cause, and the
targets table below still gives the figures of the earlier builds.

## Targets

Tile figures come from the clean build of both levels at commit fca0bfa (`make signoff` in a fresh
checkout) and top figures from the clean build at 044c28c, unless the row names another run.
`runs/index.rst` lists every deciding run, and `runs/signoff_tile.rst` and `runs/signoff_cluster.rst`
record the sign-off runs.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Throughput, sustained workload | at least 15.6 leaders per cycle | | 15.927 | testbench `+test=workload` |
| Uncontended line miss | 7 cycles | | 7 | testbench `+test=gallop` |
| Setup at SS, 714 ps, 5% OCV | no negative slack | +3.9 ps | met in every mode (+8.0 ps by the flow) | sign-off |
| Hold at FF | no negative slack | +9.3 ps | met in every mode (+3.9 ps by the flow) | sign-off |
| Router DRC | none | 0 | 0 | sign-off; `scripts/check_routed.py` |
| Static IR drop, workload | tile 0.8%, top 1.6% | 0.71% | 31.5% VDD, 9.9% VSS (missed: lower-row tile vias) | sign-off |
| SLVT share | at most 32% | 8.1% | 28.6% | the flow's final figures |
| Hold buffers | under 7% of cell area | 1.1% | 1.4% after the tree | runs/route_tile.rst, runs/route_cluster.rst |
| Tile utilization | 72% | 75.7% (missed) | | sign-off |
| Channels between tiles | at most 10 um | | 9.88 um | floorplan check |
| Scan chains balanced | within 5% | 0.0% | 1.0% | runs/place_cluster_bands.rst |
| Sign-off | SIGNOFF PASS | PASS | not yet (electrical, ir) | `make signoff` |

Figures that rest on the SRAM model (3 mW per SRAM, typical-only timing with a 10% derate) are estimates.

## RTL freeze

The RTL is frozen at commit fca0bfa, the first commit from which both levels were built to GDS and the
sign-off command was run on both. A later change to `rtl/` names in its commit message the report, review
finding or failing test that calls for it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | the self-checking cluster testbench, its runs and the generated test inputs |
| `model/` | reference model of the forward-only search, the case generator and the protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | layout stages: floorplan, power grid, scan, placement, clock tree, routing, ECO, views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes, protocol model |
| `runs/` | records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, together with Verilator,
OpenROAD, KLayout, Python 3 and the tools that `tools/README.rst` names. `build/` holds every output and
is not committed.

    make ci            # the test command: lint, function checks, both levels to GDS, early sign-off,
                       # floorplan, routed-level and equivalence checks
    make signoff       # both levels to GDS, the sign-off command on each, then the own checks
    make bench         # the testbench runs under Verilator
    make model         # the protocol models (outside CI; needs the rumur package)
    make own-checks    # the project's own checks on the latest layout of each level
