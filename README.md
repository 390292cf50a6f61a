# Sumner-SJU

Sumner-SJU is the sparse stream join cluster of a sparse attention and convolution accelerator. Sixteen
join lanes, two in each of eight hardened tiles, intersect sorted 32-bit leader streams with one follower
array of up to 16,384 coordinates held in sixteen 256 x 128 SRAM banks. The banks, a request and return
crossbar, the leader distributor, the tuple collector, AXI4-Lite registers and a March C- memory BIST sit
in the top level between the two rows of tiles. The cluster is built in ASAP7 for a 714 ps clock, with
full scan shifted on four staggered phases.

![Routed top level, 560 x 373 um, tiles above and below the SRAM spine](doc/images/sju_cluster.png)

**The tile is signed off on commit e64aa98, and no input of its layout has changed since. The top is
not signed off. Its whole sign-off run with `--record` on e64aa98 passed 28 checks and failed ir, with
a VDD drop at the workload of 1.645% against the limit of 1.6%. Commit ebc40e2 adds an M5 strap of
each net beside every row end. On that layout the sign-off command's ir, slack and routing checks,
run alone, pass (VDD 1.469%, VSS 1.191%; setup +7.5 ps, hold +8.1 ps; no router violation). The whole
run on it was stopped by the kernel for lack of memory after 14 checks had passed, and has not been
made again. `signoff/pending` holds no row, and the top awaits its whole run. No release was made.**
Commit 734ad27 carries six mends of the top level: AXI4-Lite writes whose address and data arrive in
different cycles are answered, a fill or BIST start requested during a load no longer reopens the leader
slots for a cycle, a core reset low across a single `clk` edge resets every unit, the scan phases start
at the documented `scan_clk` edge on every entry to test mode, `scan_en` is timed in shift and capture
at both levels, and the top's own registers form eight chains, so that the 40 chains at its ports are
balanced within 5%.

The top's sign-off run on 734ad27 failed slack by 2.6 ps on the input path from `fill_valid` to
`u_memory.u_fill.write_last`, which the routed repair had read at +9.1 ps, and crossings on a
configuration entry that commit 234e82b corrects. Commit 7a1699f adds a layout stage that judges setup
at the slow corner alone, with the constraints read after the parasitics, as sign-off does (see Open
items). Both levels were built again on it: the tile's layout is that of 734ad27, and the top's has ten
cells resized. On that build the tile's sign-off run with `--record` gave SIGNOFF PASS (27 checks),
`make own-checks` passed all nine groups, and the top's whole run passed slack (+7.6 ps of setup on the
former failing path, +7.8 ps of hold), routing and every other check but ir.
`runs/top_mends.rst` records the defects, the mends and the builds, and the
sign-off records give the runs.

## Targets

Tile figures come from the build of commit 7a1699f and the runs on it and on e64aa98, whose tile layout
is that of 734ad27 and is unchanged since. Top figures come from the build of commit ebc40e2 and the
runs on it, unless the row names another run; the top's sign-off figures that only a whole run gives
are those of e64aa98.
`runs/index.rst` lists every deciding run, and `runs/signoff_tile.rst`, `runs/signoff_cluster.rst` and
`runs/top_mends.rst` record the sign-off runs.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Throughput, sustained workload | at least 15.6 leaders per cycle | | 15.927 | testbench `+test=workload` |
| Uncontended line miss | 7 cycles | | 7 | testbench `+test=gallop` |
| Gallop of a lane alone, leader in line 1,000 | at most 195 cycles (Gallop section) | 152, probes as the model | 154, 48 requests | tile testbench, `+test=gallop,gallop_alone` |
| Setup at SS, 714 ps, 5% OCV | no negative slack | +4.6 ps | +7.5 ps, `func` and `mbist`, `fill_valid` to `u_memory.u_fill.write_last` | sign-off (slack, 84 of 84 items; top: slack alone on ebc40e2) |
| Hold at FF | no negative slack | +10.1 ps | +8.1 ps | sign-off (slack; top: slack alone on ebc40e2) |
| Flat timing, top with eight tiles | no negative slack | | +7.1 ps setup (`func` and `mbist` at SS), +8.3 ps hold (FF); `scan_en` timed to 62,837 of 62,837 scan registers, worst +2,146 ps setup and +104.2 ps hold | `make own-checks` |
| Router DRC | none | 0 | 0 (routing: no violation, open or short) | sign-off (top: routing alone on ebc40e2) |
| Static IR drop, workload | tile 0.8%, top 1.6% | 0.76% | 1.469% VDD, 1.191% VSS, at 281 mW (1.645% VDD on e64aa98) | sign-off (top: ir alone on ebc40e2) |
| Static IR drop, shift, 1.25 times | 3% a rail, both levels | 0.36% | 1.12% VDD, 0.86% VSS (together) | `make own-checks` |
| SLVT share | at most 32% | 7.8% | 27.4% | `make own-checks` |
| Hold buffers | under 7% of cell area | 0.97% | 3.68% | `make own-checks` |
| Tile utilization | 72% | 72.1% | | `make own-checks` |
| Die area | tile 6,500 um2, top 211,000 um2 | 6,387 | 208,911 (e64aa98; the outline is unchanged) | sign-off (goals) |
| Channels between tiles | at most 10 um | | 9.94 um | `make own-checks` |
| Scan chains balanced | within 5% | 0.0% | 4.9%, 40 chains of 1,509 to 1,586 registers | `make own-checks` |
| Shift phase offsets | 1.0 ns apart within 100 ps | | worst 16.0 ps off | `make own-checks` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | 28 of 30 (survivors 1 and 21), control passed (e64aa98, and again in the stopped run on e85cf85) | sign-off (mutants) |
| Coverage, lines and branches | 90% each | 100%, 100% | passed (3 of 3 items, e64aa98) | sign-off (coverage) |
| Sign-off | SIGNOFF PASS | PASS (27 checks, e64aa98) | not signed off: FAIL on e64aa98 (ir, VDD 1.645%); the whole run on e85cf85 was stopped after 14 checks passed | sign-off with `--record` |

Figures that rest on the SRAM model (3 mW per SRAM, typical-only timing with a 10% derate) are
estimates: the top's power and drop at the workload and every SRAM path. The tile's mutant figures count
both of its benches. The cluster testbench alone catches 90% of the tile's mutants and 85% in control,
the figures that bind at a release.

## Open items

The top's whole sign-off run with `--record` is still to be made on the layout of ebc40e2. It takes
over four and a half hours alone and needs the tile's run in the same build folder
(`build/signoff/sju_tile`), since the top counts each tile at that run's power and its levels check
reads it. The run on e64aa98 failed only ir: VDD dropped 1.645% against 1.6%, worst at a clock buffer
at the left end of a row in the SRAM spine (343.44 um, 180.09 um), 2.9 um of M1 and M2 rail from the
last VDD strap, with its rail 6 mV below its neighbours. Commit ebc40e2 adds an M5 strap of each net
within 0.9 um of every row end, after the clock tree, so that placement and tree stay those of
e64aa98. On that layout the ir check alone reads 1.469% on VDD, now at a tile's supply pin, and
1.191% on VSS, the slack check alone passes 84 of 84 items and the routing check alone 6 of 6 (`runs/ir_cluster.rst`, Row ends, and
`runs/signoff_cluster.rst`, Eleventh run). The whole run on e85cf85 was stopped by the kernel for
lack of memory, with a hand-off IR run beside it, and had been started without the tile's run.

On the layout of 734ad27 sign-off found setup at SS -2.6 ps from
`fill_valid` to `u_memory.u_fill.write_last` in `func` and `mbist`, a path that the routed repair read
at +9.1 ps. The port budgets count from a reference register that the constraints choose when they are
read, and the repair read them before extraction with both corners loaded, where that choice is made
for the two corners together. Since commit 7a1699f a stage after the routed repair (`eco_setup`)
judges setup at the slow corner alone with the constraints read after the parasitics, as sign-off
does, and repairs it by resizing. On the build of 7a1699f it resized ten cells of the top and read
+8.3 ps; sign-off reads +7.6 ps on that path and the flat timing +8.3 ps. The tile's stage read +4.3 ps
and left its layout as it was. The run record Top-level mends gives the readings of each kind of
session.

Four mutants survive the sign-off command's draws at the two levels, within its limits:

| Mutant | Reason it survives |
|---|---|
| tile 28: `return_write` not reset | it shows only when a line returns in reset or in the first cycle after it, and the return port and banks leave reset one edge before the tile, so no line can be outstanding then |
| tile 100: entry 1's pending term in `lines_outstanding` | `busy` is the term's only reader. A queue entry is pending only while its stream is open, or in the one cycle after it closes, before the queue is dropped, when `end_pending` holds `busy` high; so neither `lane_busy` nor `STATUS` can differ. A probe of every bench run counted 4,585 cycles in which `lines_outstanding` differs and none in which `busy` does (`runs/mutant_probe.rst`) |
| top 1: tag bit 3 held at 0 at bank 11 | tag bit 3 marks reorder entries 8 to 11, which only ask for lines 0 to 3, and those lie in banks 0 to 3, so bank 11 never holds a tag with that bit set |
| top 21: bit 29 of the held leader count | needs 2^29 leaders, about 33 million cycles, beyond a bench run's 40 s |

The top's mutant 97 (the B handshake condition held true for the write readies) survived the runs on
734ad27 and ba75a7b and is caught from b799d24 on, by a write offered while the previous response waits.

Noticed and left as they are:

- The kit's sequential Liberty conditions the clock gate's arc with `SE`, so a timer that reads it
  unchanged times nothing behind the lanes' clock gates in shift. The sign-off timer reads it with the
  condition removed, and the integration notes tell the chip to do the same.
- The top's SLVT share was 31.3% on the layout of d2e66a9, 0.7 points under its limit, after the first
  setup repair at global route moved 7,198 cells to a faster threshold voltage. On the layout of 734ad27
  it is 26.6%. The flow was not changed for it.
- Each unit registers the core reset on its own phase, and since the reset synchronizer now asserts
  with `rst_n`, the first of those registers samples an asynchronous edge and may settle late. The two
  edges after it reset every unit, so no unit leaves reset in an unknown state.
- The cluster testbench cannot see the end of a BIST run at the ports. It takes a run as finished once
  March C- could have completed after the drain, so a stream opened after that point but before the
  true end of the run would go unnoticed.
- The reset synchronizers ahead of the AXI port gate have no reset.
- The repair at both corners before the setup stage still reads port paths a few picoseconds off from
  sign-off, and so do the setup figures of the final stage's report, which loads both corners; the
  setup stage's figures and sign-off's are the ones to read. The hold repair has no stage of the fast
  corner alone: sign-off reads +7.8 ps of hold at the top and +10.1 ps in the tile.
- A resize moves clock arrivals, and with them the budgets' reference registers, so the setup stage
  keeps a round only if it leaves setup no worse than it found it. A port path can thus gain or lose
  several picoseconds from a change elsewhere: on a tile database that the kept flow does not make, one
  round of resizing took the worst setup at the slow corner alone from +2.6 ps to -3.1 ps, on the path
  to `scan_out[3]`.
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
