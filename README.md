# Sumner-SJU

Sumner-SJU is the sparse stream join cluster of a sparse attention and convolution accelerator. Sixteen
join lanes, two in each of eight hardened tiles, intersect sorted 32-bit leader streams with one follower
array of up to 16,384 coordinates held in sixteen 256 x 128 SRAM banks. The banks, a request and return
crossbar, the leader distributor, the tuple collector, AXI4-Lite registers and a March C- memory BIST sit
in the top level between the two rows of tiles. The cluster is built in ASAP7 for a 714 ps clock, with
full scan shifted on four staggered phases.

![Top level at placement](doc/images/sju_cluster.png)

The design is **not signed off**. The tile has been routed and the top placed; the open items are listed
below and in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload | at least 15.6 leaders per cycle | 15.927 | testbench `+test=workload`, RTL at 814651d |
| Uncontended line miss | 7 cycles | 7 | testbench `+test=gallop`, RTL at 814651d |
| Core clock, tile | 714 ps at SS, 5% OCV | +3.7 ps setup, +5.1 ps hold after routing | runs/route_tile.rst |
| Core clock, top | 714 ps at SS, 5% OCV | -16 ps placed, -170 ps at global route | runs/place_cluster.rst |
| Tile utilization | 72% | 75.8% of the rows after routing | runs/own_checks.rst |
| Channels between tiles | at most 10 um | 9.88 um | runs/place_cluster.rst |
| SLVT share | at most 32% at each level | tile 7.0%, top 23.7% | runs/own_checks.rst |
| Hold buffers | under 7% of cell area | tile 1.55%; top not yet repaired | runs/own_checks.rst |
| Scan chains | balanced within 5% | tile 0.0%; top 5.1% on the placement before the fill unit was split | runs/own_checks.rst |
| Static IR drop, shift | 3% per rail, both levels | tile 0.33%; top 10.9% on VDD (placed, estimated wires) | runs/own_checks.rst |
| Static IR drop, workload | tile 0.8%, top 1.6% | not yet run | |
| Sign-off | SIGNOFF PASS at both levels | not yet | |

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, together with Verilator,
OpenROAD, KLayout, Python 3 and the tools named in `tools/README.rst`. `build/` holds every output and is
not committed.

    make ci            # the test command: lint, function checks, flow, early sign-off, floorplan checks
    make bench         # the testbench runs under Verilator
    make model         # the protocol models (outside CI; needs the rumur package)
    make own-checks    # the project's own checks on the latest layout of each level
