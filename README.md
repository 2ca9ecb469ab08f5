# Glaze-PFC

Glaze-PFC is the remote-load prefetch and return cache of one scale-up endpoint
of an AI accelerator. Cores send remote loads of one 64-byte line, and the block
answers hits from a 16 KB, 4-way, 64-set read-only cache in six cycles, merges
misses to one line in an outstanding-line table of 57 entries, fetches lines
over a credited link, and prefetches lines ahead of strided requesters. It is
one flat ASAP7 hard block, `glaze_pfc`, at 1.0 GHz with 13 SRAM macros of the
kit. The data array sits on eight `fakeram_256x64` macros, because the new
memory release withdraws the `fakeram_256x128` shape.

![Routed block of run signoff_9: macros black, logic cells grey, clock wires on M5 to M7 in colour](runs/glaze_pfc_layout.png)

The picture is drawn by `make picture` from the final database of run
signoff_9. It shows the data array on the north edge, the tag column west of
it, and the clock wires on M5 (vertical) and M6 (horizontal).

## Status

The block is signed off. Run signoff_9, which `make signoff` made at commit
8d49c33, gave SIGNOFF PASS with 27 checks passed, every own check of
`make signoff` passed, and `signoff/pending` is empty. A second
`make signoff` of the same commit from an empty build folder (run
signoff_10) repeated the digest of every stage and every figure (run record
signoff_9). The DRC deck ran on 69 of the die's
345 windows. Power, IR drop and the paths through the macros are estimates
on the typical-only SRAM views. Hold at FF keeps only 0.26 ps, on a path
into a data macro.

The RTL was frozen at commit 353b665 with a die of 225.234 x 141.210 um
(31,805 um2). Three changes followed, each with its reason: the OLT line is
registered at beat 0 (the setup miss of signoff_1), a waiting forward takes
a pipeline slot every 16 cycles (review row R23), and the acknowledge
synchronizers left the APB reset (review row R28).

## Targets and results

Each figure names the run that gave it. signoff_9 ran at commit 8d49c33.
Power, IR drop and every path through a macro rest on the typical-only SRAM
views and the stated macro powers, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | +8.7 ps (extracted) | signoff_9 |
| Hold at SS, TT and FF | no violation | +4.3, +7.4 and +0.3 ps | signoff_9 |
| Hit latency | at most 6 cycles | 6 cycles | signoff_9, bench `latency` |
| Fill rate, sustained workload | at least 490 lines per 1,000 cycles | 500 | signoff_9, bench `workload` |
| Forward bound | 20 cycles between responses of a line | 20 cycles | signoff_9, bench `forward` |
| Data-array capacity | 16 KB, as before the rebank | 16 KB (8 x 256 x 64 bits) | specification, section 3 |
| Withdrawn shape | no `fakeram_256x128` | none in RTL or netlist | signoff_9, `make check-withdrawn` |
| Macro area | 6,071.0 to 6,071.4 um2 | 6,071.2 um2 | signoff_9 |
| Outline | 1.6:1, east-west, 31,800 to 31,811 um2 | 225.234 x 141.210 um, 1.595:1, 31,805 um2 | signoff_9 |
| Starting utilization | 53% | 53.1% | signoff_9, `make check-targets` |
| SLVT share | at most 28% of cells | 1.8% | signoff_9, `make check-slvt` |
| Placed cells | 47,000 planned, 94,000 ceiling | 69,522 standard cells (62,801 synthesized) | signoff_9 |
| Scan | 16 chains within 5% | 16 chains of 956 to 957 flops, 1 lockup latch | signoff_9, `make check-targets` |
| Clock insertion and spread at SS | specification, section 6.2 | 274.0 ps mean, 46.5 ps spread | signoff_9, `make check-clocks` |
| Clock tree slew | at most 60 ps at TT | 49.5 ps at the worst tree pin (clock report), 45.8 ps at the worst register clock pin (sign-off) | signoff_9 |
| Port register skew | within sign-off's bar | 22.2 ps at SS | signoff_9 |
| Clock gating | every register bank | 91.3% of flops behind a clock gate (the link beat register is ungated) | signoff_9, `make check-gating` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | signoff_9 |
| Mutants | 85% of all, 70% in control | 96.7% (29 of 30), 100% in control | signoff_9 |
| Signals on M1 to M7 | nothing on M8 or M9 | no wire above M7 | signoff_9 |
| IR drop | within 3% per rail | 2.54% on VSS, 1.80% on VDD (estimate) | signoff_9 |
| Power at the workload | reported | 64.7 mW, 40.9 mW of it in macros (estimate) | signoff_9 |
| DRC, LVS | clean | clean; 0 router violations | signoff_9 |

One of the 30 mutants survives, number 8. It holds `!beat_last` at 1 in
`beat_capture`, so that the OLT's beat line register loads again at beat 1.
At that beat the register takes the same entry's line and discard bit, which
cannot change between the two beats, and the fill buffer reads the value
loaded at beat 0 in that cycle. No port sees a difference, so no bench run
can catch it (run record signoff_2).

The project's own checks ran on the database and netlist of signoff_9, as
`make signoff` runs them. The table below gives their results.

| Check | Target | Result |
|---|---|---|
| `make check-targets` | outline, starting utilization, pin sides, macros, layers, chains | 19 of 19 pass |
| `make check-clocks` | clock tree pins within 60 ps at TT, skew and insertion at every corner and mode | passes, worst 49.5 ps at TT |
| `make scan-shift` | a pattern through every chain of the final netlist | passes, 16 chains, 30,647 bits, no error |
| `make xcheck` | no unknown control output after reset | passes |
| `make check-slvt` | at most 28% SLVT | passes, 1.8% of 69,522 cells |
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
| `make cts`, `make route`, `make eco`, `make reroute`, `make slew`, `make swap`, `make final` | clock tree, routing, ECO, new wires for the nets at the ECO route's violations, load splits at the slew violations of the routed wires, Vt swaps on the final wires, and the final database with its GDS |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC, each read back |
| `make signoff` | every stage to GDS, then `signoff run --record` and the own checks |
| `make picture` | the layout picture above |
| `make digests` | the placement and wire digests of every stage built so far |

Each stage is redone only when the content of its inputs changes. `build/` is
never committed. Every stage ends by printing a digest of its database's
placement and of its wires, and the placement stage also one after each of
its steps, so that two builds can be compared stage by stage from their logs
or with `make digests`.

## Documents

The folder `doc/` holds the *Glaze-PFC specification*, the *Glaze-PFC
interface*, the *Glaze-PFC design review*, the *Glaze-PFC protocol models*,
the *Glaze-PFC data array rebank* note and the *Glaze-PFC integration notes*.
The run records are in `runs/`, with their table in its README.
