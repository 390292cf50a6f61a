# Sumner-SJU

Sumner-SJU is the sparse stream join cluster of a sparse attention and convolution accelerator. Sixteen
join lanes, two in each of eight hardened tiles, intersect sorted 32-bit leader streams with one follower
array of up to 16,384 coordinates held in sixteen 256 x 128 SRAM banks. The banks, a request and return
crossbar, the leader distributor, the tuple collector, AXI4-Lite registers and a March C- memory BIST sit
in the top level between the two rows of tiles. The cluster is built in ASAP7 for a 714 ps clock, with
full scan shifted on four staggered phases.

![Routed top level, 560 x 373 um, tiles above and below the SRAM spine](doc/images/sju_cluster.png)

**The tile is signed off on commit d2e66a9, with the release bars too; the top has no verdict on it, and
no release was made.** A clean checkout of d2e66a9 was built from synthesis to both levels' GDS (four
threads a stage), with the layout of 223b1b4. On that build the tile's sign-off run with `--record` gave
SIGNOFF PASS (27 checks), a second tile run with `--release` gave SIGNOFF PASS (28 checks),
`make own-checks` passed all nine groups and `make handoff` wrote the hand-off folder with its IR reports. The
top's run with `--record` had passed 16 checks and failed none when the kernel killed it for lack of
memory, two hours in, with the hand-off's IR session and the tile's second run beside it. Run alone
afterwards, the routing check, which no earlier run on this layout had reached, passed in 29 minutes,
and so did levels. A third run of the remaining checks then passed size, bench, macros, parasitics,
electrical, slack (84 of 84 items) and corners before it was stopped for landing, with clocks, the
constraint checks, ir and goals still to report; the run of 223b1b4's build had passed those on the same
layout. These runs are parts, not a verdict: only a whole run's SIGNOFF PASS signs the top off. The
top's last complete verdict is SIGNOFF PASS at 4ac2cab, on the layout before the two changes below.
`signoff/pending` has no row. `runs/build_d2e66a9.rst` records the build and every run on it.

Since 4ac2cab, a lane running alone gallops as the specification's Gallop rule
says (commit 2fe9f7b, for the failing run `+test=gallop_alone`): a leader in line 1,000 now takes 48
requests and 154 cycles, where it took 1,004 and 2,008. A tile testbench checks every probe of the
gallop at the tile's request port against the reference model. The top's supply pins are on M9 alone,
and the hand-off gains the `cfg_clk` arc, constraint files written by the timer and the IR reports.

## Targets

Figures come from the build of commit d2e66a9, whose layout is that of 223b1b4, unless the row names
another run. `runs/index.rst` lists every deciding run, and `runs/signoff_tile.rst`,
`runs/signoff_cluster.rst`, `runs/build_223b1b4.rst` and `runs/build_d2e66a9.rst` record the sign-off
runs.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Throughput, sustained workload | at least 15.6 leaders per cycle | | 15.927 | testbench `+test=workload` |
| Uncontended line miss | 7 cycles | | 7 | testbench `+test=gallop` |
| Gallop of a lane alone, leader in line 1,000 | at most 195 cycles (Gallop section) | 152, probes as the model | 154, 48 requests | tile testbench, `+test=gallop,gallop_alone` |
| Setup at SS, 714 ps, 5% OCV | no negative slack | +1.3 ps | none negative (84 of 84 items) | sign-off |
| Hold at FF | no negative slack | +10.3 ps | none negative | sign-off |
| Flat timing, top with eight tiles | no negative slack | | +8.0 ps (setup in `func` at SS) | `make own-checks` |
| Router DRC | none | 0 | 0 (routing check, run alone: no violation, open or short) | sign-off; `scripts/check_routed.py` |
| Static IR drop, workload | tile 0.8%, top 1.6% | 0.76% | 1.48% VDD, 1.39% VSS | sign-off |
| Static IR drop, shift, 1.25 times | 3% a rail, both levels | 0.36% | 1.12% VDD, 0.94% VSS (together) | `make own-checks` |
| SLVT share | at most 32% | 6.2% | 31.3% | `make own-checks` |
| Hold buffers | under 7% of cell area | 0.91% | 4.70% | `make own-checks` |
| Tile utilization | 72% | 71.9% | | `make own-checks` |
| Die area | tile 6,500 um2, top 211,000 um2 | 6,387 | 208,911 (goals not yet reported) | sign-off (goals) |
| Channels between tiles | at most 10 um | | 9.94 um | `make own-checks` |
| Scan chains balanced | within 5% | 0.0% | 3.1% | `make own-checks` |
| Shift phase offsets | 1.0 ns apart within 100 ps | | worst 16.9 ps off | `make own-checks` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | sign-off (mutants) |
| Coverage, lines and branches | 90% each | 100%, 100% | passed (3 of 3 items) | sign-off (coverage) |
| Sign-off | SIGNOFF PASS | PASS (27 checks; 28 with `--release`) | no verdict: the whole run was killed after 16 passed; the other checks were run in parts (see above); PASS at 4ac2cab | sign-off with `--record` |

Figures that rest on the SRAM model (3 mW per SRAM, typical-only timing with a 10% derate) are
estimates: the top's power and drop at the workload and every SRAM path. The tile's mutant figures count
both of its benches. The cluster testbench alone catches 90% of the tile's mutants and 85% in control,
the figures that bind at a release.

## Open items

The top's sign-off must be run to its end on one commit, with no other large job beside it, and the
release made from it. `signoff/pending` has no row. Three mutants survive the sign-off command's draw, within its limits:

| Mutant | Reason it survives |
|---|---|
| tile 28: `return_write` not reset | it shows only when a line returns in reset or in the first cycle after it, and the return port and banks leave reset one edge before the tile, so no line can be outstanding then |
| tile 100: entry 1's pending term in `lines_outstanding` | `busy` is the term's only reader. A queue entry is pending only while its stream is open, or in the one cycle after it closes, before the queue is dropped, when `end_pending` holds `busy` high; so neither `lane_busy` nor `STATUS` can differ. A probe of every bench run counted 4,585 cycles in which `lines_outstanding` differs and none in which `busy` does (`runs/mutant_probe.rst`) |
| top 21: bit 29 of the held leader count | needs 2^29 leaders, about 33 million cycles, beyond a bench run's 40 s |

The top's mutant 1 (tag bit 3 at bank 11) was set aside by the command's rule and redrawn. Tag bit 3
marks reorder entries 8 to 11, which only ask for lines 0 to 3, in banks 0 to 3.

Noticed and left as they are:

- The kit's sequential Liberty conditions the clock gate's arc with `SE`, so a timer that reads it
  unchanged times nothing behind the lanes' clock gates in shift. The sign-off timer reads it with the
  condition removed, and the integration notes tell the chip to do the same.
- The top's VDD drop at the workload stands 0.12 points under its limit, over the lower tile row.
- The top's SLVT share is 31.3%, 0.7 points under its limit. The route log of the d2e66a9 build shows
  where it comes from: the first setup repair at global route read -122 ps over 782 endpoints and moved
  7,198 cells to a faster threshold voltage (14.5% SLVT after the clock tree, 31.5% after that repair),
  and the routed top then met setup with 7.8 ps to spare. The flow was not changed for it.
- The reset synchronizers ahead of the AXI port gate have no reset.
- The top's sign-off run takes over four hours on eleven cores. Its routing check checks the die strip
  by strip on four threads: alone it took 29 minutes, but beside the other checks of a whole run each
  strip took 25 to 35 minutes. The run holds up to 19 GB, so nothing large may run beside it.

## RTL freeze

The RTL is frozen at commit fca0bfa, the first commit from which both levels were built to GDS and the
sign-off command was run on both. A later change to `rtl/` names in its commit message the report, review
finding or failing test that calls for it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | the self-checking cluster and tile testbenches, their runs and the generated test inputs |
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
    make handoff       # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, scan chains and IR
                       # reports of the top, with the tile's, in build/sju_cluster/handoff
    make bench         # the testbench runs under Verilator
    make model         # the protocol models (outside CI; needs the rumur package)
    make own-checks    # the project's own checks on the latest layout of each level
