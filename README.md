# Glaze-PFC

Glaze-PFC is the remote-load prefetch and return cache of one scale-up endpoint
of an AI accelerator. Cores send remote loads of one 64-byte line, and the block
answers hits from a 16 KB, 4-way, 64-set read-only cache in six cycles, merges
misses to one line in an outstanding-line table of 57 entries, fetches lines
over a credited link, and prefetches lines ahead of strided requesters. It is
one flat ASAP7 hard block, `glaze_pfc`, at 1.0 GHz with 13 SRAM macros of the
kit. The data array sits on eight `fakeram_256x64` macros, because the new
memory release withdraws the `fakeram_256x128` shape.

![Routed block of run signoff_4: macros black, logic cells grey, clock wires on M5 to M7 in colour](runs/glaze_pfc_layout.png)

The picture is drawn by `make picture` from the final database of run
signoff_4. It shows the data array on the north edge, the tag column west of
it, and the clock wires on M5 (vertical) and M6 (horizontal).

## Status

Release 1.0 is commit 4ed0317. Its release run, signoff_4, was made by
`make signoff` from a clean checkout with an empty build folder, ECO stage
included. The block is **not signed off**. signoff_4 gives SIGNOFF FAIL with
22 checks passed, and its open rows stand in `signoff/pending`:

| Open row | Figure | Cause |
|---|---|---|
| `routing:rules/*` | over 34,000 markers, 21,221 of them minimum area on M2 | the ECO stage wrote its database after an extraction, which drops the router's patch wires |
| `drc:rule/*` | M2.S.6 406, M3.S.6 2,138, V1.M2.EN.2 17,118, V1.S.3 15 | the same missing patch wires |
| `drc:gds/wires`, `lvs:gds/wires` | 14 M2 pieces of the database missing from the GDS | the DEF reader of the GDS stream joins the router's 3 nm wire end stubs into their paths |

Timing, slew, capacitance, clock slew and port skew are met at every corner
and mode, so the setup, hold and slew misses of signoff_3 are closed. The
checks slack and electrical still failed in signoff_4, because the pending
rows of those misses found nothing left to fail. Commit 318568e empties those
rows and fixes the GDS stream, with which sign-off's LVS passes on the
database of signoff_4. Commit 3acd23d makes the ECO stage write its database
before it extracts. Neither has been through a whole `make signoff` yet.

The RTL was frozen at commit 353b665 with a die of 225.234 x 141.210 um
(31,805 um2). Two changes followed, each with its reason: the OLT line is
registered at beat 0 (the setup miss of signoff_1), and a waiting forward
takes a pipeline slot every 16 cycles (review row R23).

## Targets and results

Each figure names the run that gave it. signoff_4 ran at commit 4ed0317.
Power, IR drop and every path through a macro rest on the typical-only SRAM
views and the stated macro powers, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | +4.1 ps (extracted) | signoff_4 |
| Hold at SS, TT and FF | no violation | +13.7, +10.3 and +3.2 ps | signoff_4 |
| Hit latency | at most 6 cycles | 6 cycles | signoff_4, bench `latency` |
| Fill rate, sustained workload | at least 490 lines per 1,000 cycles | 500 | signoff_4, bench `workload` |
| Forward bound | 20 cycles between responses of a line | 20 cycles | signoff_4, bench `forward` |
| Data-array capacity | 16 KB, as before the rebank | 16 KB (8 x 256 x 64 bits) | specification, section 3 |
| Withdrawn shape | no `fakeram_256x128` | none in RTL or netlist | signoff_4, `make check-withdrawn` |
| Macro area | 6,071.0 to 6,071.4 um2 | 6,071.2 um2 | signoff_4 |
| Outline | 1.6:1, east-west, 31,800 to 31,811 um2 | 225.234 x 141.210 um, 1.595:1, 31,805 um2 | signoff_4 |
| Starting utilization | 53% | 53.1% | signoff_4, `make check-targets` |
| SLVT share | at most 28% of cells | 1.8% | signoff_4, `make check-slvt` |
| Placed cells | 47,000 planned, 94,000 ceiling | 68,880 standard cells (63,147 synthesized) | signoff_4 |
| Scan | 16 chains within 5% | 16 chains of 956 to 957 flops, 1 lockup latch | signoff_4, `make check-targets` |
| Clock insertion and spread at SS | specification, section 6.2 | 271.9 ps mean, 47.7 ps spread | signoff_4, `make check-clocks` |
| Clock tree slew | at most 60 ps at TT | 58.1 ps at every tree pin, in sign-off and in the clock report | signoff_4 |
| Port register skew | within sign-off's bar | 20.0 ps at SS | signoff_4 |
| Clock gating | every register bank | 91.3% of flops behind a clock gate (the link beat register is ungated) | signoff_4, `make check-gating` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | signoff_4 |
| Mutants | 85% of all, 70% in control | 96.7% (29 of 30), 100% in control | signoff_4 |
| Signals on M1 to M7 | nothing on M8 or M9 | no wire above M7 | signoff_4 |
| IR drop | within 3% per rail | 2.55% on VSS, 1.80% on VDD (estimate) | signoff_4 |
| Power at the workload | reported | 64.6 mW, 40.8 mW of it in macros (estimate) | signoff_4 |
| DRC, LVS | clean | fail, see the open rows above; 0 router violations | signoff_4 |

The project's own checks ran on the database and netlist of signoff_4, as
`make signoff` runs them. The table below gives their results.

| Check | Target | Result |
|---|---|---|
| `make check-targets` | outline, starting utilization, pin sides, macros, layers, chains | 19 of 19 pass |
| `make check-clocks` | clock tree pins within 60 ps at TT, skew and insertion at every corner and mode | passes, worst 58.1 ps at TT |
| `make scan-shift` | a pattern through every chain of the final netlist | passes, 16 chains, 30,647 bits, no error |
| `make xcheck` | no unknown control output after reset | passes |
| `make check-slvt` | at most 28% SLVT | passes, 1.8% of 68,880 cells |
| `make check-gating` | register banks behind clock gates, at least 90% of flops | passes, 91.3% |
| `make check-withdrawn` | no `fakeram_256x128` in RTL or netlist | passes, 19 files |

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off; only its SIGNOFF PASS signs the block off. It also needs
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` needs the Debian package `rumur` and runs outside CI.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the bench,
coverage and the mutants under `signoff`, synthesis and global placement with
their constraint, macro and supply checks, `signoff run --early` on the placed
database, and the project's own checks. Other targets are listed below.

| Target | Result |
|---|---|
| `make sim` | every bench run on the RTL, under Verilator |
| `make model` | both Murphi models |
| `make place` | kit, synthesis, floorplan, power grid, scan flops and placement in `build/` |
| `make stitch`, `make scan-shift` | scan chains and their shift simulation |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, ECO and the final database with its GDS |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC, each read back |
| `make signoff` | every stage to GDS, then `signoff run --record` and the own checks |
| `make picture` | the layout picture above |

Each stage is redone only when the content of its inputs changes. `build/` is
never committed. Runs signoff_2 and signoff_3 were made with `FINAL_INPUT`
naming the routed database, which skips the ECO stage, and signoff_4 ran
every stage from a clean checkout.

## Documents

The folder `doc/` holds the *Glaze-PFC specification*, the *Glaze-PFC
interface*, the *Glaze-PFC design review*, the *Glaze-PFC protocol models*,
the *Glaze-PFC data array rebank* note and the *Glaze-PFC integration notes*.
The run records are in `runs/`, with their table in its README.
