# Sumner-SJU

Sumner-SJU is the sparse stream join cluster of a sparse attention and convolution accelerator. Sixteen
join lanes, two in each of eight hardened tiles, intersect sorted 32-bit leader streams with one follower
array of up to 16,384 coordinates held in sixteen 256 x 128 SRAM banks. The banks, a request and return
crossbar, the leader distributor, the tuple collector, AXI4-Lite registers and a March C- memory BIST sit
in the top level between the two rows of tiles. The cluster is built in ASAP7 for a 714 ps clock, with
full scan shifted on four staggered phases.

![Routed top level, 560 x 373 um, tiles above and below the SRAM spine](doc/images/sju_cluster.png)

**Both levels are signed off.** On a clean checkout of commit 4ac2cab, with both levels built again
(four threads), the tile's sign-off run gave SIGNOFF PASS (27 checks) and the top's run with
`--record` gave SIGNOFF PASS (29 checks), with DRC, LVS, routing, timing in all four modes at SS and
FF, clocks, the constraint checks, the levels check and the drop (1.50% on VDD against 1.6%) among
them. `signoff/pending` had no row, and the recorded figures in `runs/signoff.csv` came out unchanged.
The top's run took 4 hours 2 minutes on twelve cores. `make own-checks` on the same
build passed all nine groups (31 minutes), with the same figures as on the build at 8277a1b.

Later commits leave the RTL and the layout as signed off. They add two bench runs, a third that
fails on a listed miss (below), the top's hand-off views and netlists without fillers and taps. At
commit 6536754 the sign-off command's lock, design, bench, coverage, mutants and gatesim checks pass
on both levels, and the own checks pass on the netlists of commit 170d83a. `runs/function.rst` records
these runs. A clean checkout of 81b5073 built both levels' final DEF files byte-identical to those of
4ac2cab. On it the tile's full sign-off run with `--record` gave SIGNOFF PASS (26 checks) and
`make own-checks` passed all nine groups. The top's full run had passed 25 checks, none failing, after
4 hours, with routing, ir, levels, goals and record still to report, when this record was written.

## Targets

Figures come from the clean build of both levels at commit 8277a1b (`make signoff` in a fresh
checkout, four threads), unless the row names another run. `runs/index.rst` lists every deciding run,
and `runs/signoff_tile.rst` and `runs/signoff_cluster.rst` record the sign-off runs.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Throughput, sustained workload | at least 15.6 leaders per cycle | | 15.927 | testbench `+test=workload` |
| Uncontended line miss | 7 cycles | | 7 | testbench `+test=gallop` |
| Setup at SS, 714 ps, 5% OCV | no negative slack | +7.0 ps | +5.3 ps (worst mode) | sign-off |
| Hold at FF | no negative slack | +5.0 ps | +9.7 ps (worst mode) | sign-off |
| Flat timing, top with eight tiles | no negative slack | | +10.8 ps setup, +9.9 ps hold | `make own-checks`, after 656c5e9 |
| Router DRC | none | 0 | 0 | sign-off; `scripts/check_routed.py` |
| Static IR drop, workload | tile 0.8%, top 1.6% | 0.76% | 1.50% VDD, 1.20% VSS | sign-off |
| Static IR drop, shift, 1.25 times | 3% a rail, both levels | 0.35% | 1.11% VDD, 0.86% VSS (together) | `make own-checks` |
| SLVT share | at most 32% | 8.2% | 24.1% | `make own-checks` |
| Hold buffers | under 7% of cell area | 1.25% | 3.95% | `make own-checks` |
| Tile utilization | 72% | 72.0% | | `make own-checks` |
| Channels between tiles | at most 10 um | | 9.94 um | `make own-checks` |
| Scan chains balanced | within 5% | 0.0% | 3.1% | `make own-checks` |
| Shift phase offsets | 1.0 ns apart within 100 ps | | worst 18.0 ps off | `make own-checks` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 20 of 20 | sign-off (mutants), commit 6536754 |
| Coverage, lines and branches | 90% each | 100%, 100% | 99.3%, 99.3% | sign-off (coverage), commit 6536754 |
| Sign-off | SIGNOFF PASS | PASS (4ac2cab, 27 checks) | PASS (4ac2cab, 29 checks) | `make signoff` |

Figures that rest on the SRAM model (3 mW per SRAM, typical-only timing with a 10% derate) are estimates.

## Open items

`signoff/pending` lists one miss against the specification, which no sign-off check measures. A lane
running alone never starts a gallop (specification, section Gallop). It starts one only in a cycle in
which the next line is missing, and a lone lane's returns keep pace with its slides, so it scans line
by line. A leader in line 1,000 took 1,004 requests and 2,008 cycles, where the rounds of the gallop
need well under 100 requests. Results are correct, and lanes that share the banks do gallop. The run
`+test=gallop_alone` shows the miss and stays in `tb/misses.list`; `make bench-misses`, part of
`make ci`, fails if it stops failing.

Seven mutants survive the sign-off command's draw, within its limits, with these reasons:

| Mutant | Reason it survives |
|---|---|
| tile 7, 96, 103: gallop round timing, start count, first step | gallop speed only, with no figure in the specification to test; 103 changes the steps at the tile's request port, which the cluster bench does not watch |
| tile 26: `return_write` not reset | the return port and banks leave reset one edge before the tile, so no return can arrive while the register holds an old value |
| tile 100: ring entry 1 pending term | a pending entry turns into a dropped one, which is counted too, one cycle after its stream closes |
| top 1: tag bit 3 at bank 11 | tag bit 3 marks reorder entries 8 to 11, which only ask for lines 0 to 3, in banks 0 to 3 |
| top 21: bit 29 of the held leader count | needs 2^29 leaders, about 33 million cycles, beyond a bench run's 40 s |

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
is not committed. `make ci` fills about 7.5 GB of it, and `.ci/run` stops at once when less than 12 GB is
free (`CI_MIN_FREE_GB` sets that figure).

    make ci            # the test command: lint, bench, coverage and mutants, both levels to GDS, early
                       # sign-off, floorplan, routed-level and equivalence checks
    make signoff       # both levels to GDS, the sign-off command on each, then the own checks
    make handoff       # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and scan chains of the
                       # top, with the tile's, in build/sju_cluster/handoff
    make bench         # the testbench runs under Verilator
    make model         # the protocol models (outside CI; needs the rumur package)
    make own-checks    # the project's own checks on the latest layout of each level
